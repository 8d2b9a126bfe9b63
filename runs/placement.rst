Placement of both levels
========================

Both levels were taken, on commit a8f9bb2 from a clean checkout, through synthesis, floorplan, power grid and placement
with the merge buffer at 16 entries. Timing is at the slow corner with 5% OCV,
30 ps setup uncertainty and ideal clocks; SRAM arcs come from typical-only
views with a 10% derate, so slack at the macros is an estimate.

Partition
---------

Synthesis gave 42,785 cells (11,971 flops, 631 clock gates). The core was
sized from that area for 52% utilization, which gave a 142.56 um square die
instead of the planned 115 um. Before setup repair, placement showed::

    0* | ... | -261.520 | -2492.8 | -100668.1 | 2899 | trk_alloc_index\[0\]$_SDFF_PN0_/D

Nearly all of it was the ``rst_n`` fan-out, which synthesis leaves as chains
of small buffers; no clocked path failed. Setup repair rebuffered it and
resized 58 cells::

    final | 0 | 58 | 2 | 0 | 0 | +0.0% | 2.230 | -2200.0 | 0.0 | 0 | u_core.read_dirty_q\[2\]$_DFF_P_/D

After detailed placement the worst slack is +0.3 ps on the dirty-array read
(``u_core.iss_op_q[32]`` to ``u_core.read_dirty_q[2]``, a 512-way select over
2,048 flops, 18 stages). The tag path's verdict stage T3 (DR-11) has +75.8 ps
on its worst path into the verdict registers (``t2_d1_set_q`` to
``vd_record_changed_q``, 19 stages), and T1/T2 have +59.4 ps. A tag bank read
into T1 has +342.6 ps. At 24 entries the same flow gave -2.7 ps and -11 ps TNS,
with the merge buffer's line-address match at +119 ps.

Timing-driven global placement is what closes the partition, and it takes
about 400 s of the stage. Routability-driven placement alone took 95 s and
left -86 ps and -48.8 ns of TNS, so it was not kept.

Top
---

The top holds the four partitions as abstracts written from the placed
partition, 26,296 cells of its own and the two log SRAMs. The outline follows
from the partition size: 616.2 x 198.2 um (3.1:1), 11.664 um channels and an
8.1 um north strip. A first run, with the reset-release false path covering
every partition credit output, had +18.2 ps on the lost-event counter of the
error log. That exception now ends at the completion credit ports, which a
bench assertion backs (``tb/reset_release_check.svh``); the release into the
merge-buffer credit register is timed and has +8.4 ps (core reset
synchronizer, 450 ps of distribution to ``u_partition3/rst_n``, the
partition's 445 ps arc to ``req_credit``). The worst slack of that run is
+0.6 ps, on an error-log entry register. The same release into the completion
credit ports missed by 300 ps when it was timed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tag_partition``
     - ``hbm_tag_ctrl``
   * - synthesized cells
     - 42,785
     - 26,296
   * - placed cells (without taps)
     - 42,995
     - 26,976
   * - utilization
     - 52.5% of 19,712 um2
     - (partitions fixed)
   * - SLVT share, placed
     - 4.4%
     - 4.3%
   * - WNS / TNS
     - +0.3 ps / 0
     - +0.6 ps / 0

Not run: clock tree, hold, scan, routing and IR. The partition abstract is
written from placement with its clock-tree delays zeroed, which must change
once the partition has a tree.
