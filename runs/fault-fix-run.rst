The fault-fix run
=================

This record covers the change after release 1.0 and its layout run: two RTL
faults mended, the shift mode's constraints made to time the registers behind
the clock gates, and both levels rebuilt by one ``make signoff RECORD=1`` on a
clean clone of commit cf7803a with an empty ``build/``, on this machine (15
cores, 48 GB).

What changed since the release run
----------------------------------

The release run built commit 814b5ba. The commits that change a flow input
since then are these:

* d523708, ``rtl/partition/writeback_tracker.sv``: a ``wbc`` frees the oldest
  tracker entry of its line, from an age bit for each pair of the 16 entries
  (120 flops). Before, it freed the lowest-numbered match, and a command held
  for the older of two writebacks of its line hung its pseudo-channel. The
  bench's ``test=writeback_order`` builds the case: on 814b5ba's RTL the held
  ``UNC_RD`` is never answered (``fab0 request to 062800258 not answered after
  2000 cycles``, then the watchdog), and on d523708 the run passes;
* 10ad80b, ``rtl/partition/tag_verdict.sv``: ``INVAL_WAY`` leaves a dirty way
  whose tag is uncorrectable. Before, it cleared the way, and after a
  ``QCLEAR`` a read of the line missed and got DDR5's older copy with no
  poison. The firmware test ``dirty_way_made_uncorrectable`` and the updated
  errors test fail six checks on 814b5ba's RTL (``lost dirty line, read after
  INVAL_WAY and QCLEAR: response hit 0 poison 0 mask 00, expected hit 0
  poison 1 mask ff``) and pass on 10ad80b;
* 6d5f0dd and cf7803a, both SDCs: in shift mode the clock gates' test enables
  are held at 0 by case analysis, so that OpenSTA passes the clock through the
  gates. Read on the synthesized netlists with ideal clocks propagated, the
  partition's shift mode had 9,126 of 12,101 register clock pins without a
  clock arrival before and none after; the top's SDC with both levels' netlists
  read flat had 36,504 of 54,120 before and none after. The top's own logic
  has no clock gates, so its SDC finds them through the hierarchy and needs
  none (6d5f0dd required one and stopped the top's early check, see below).

The bench's DDR5 model also changed: it had failed any ``MISS``, ``UNC_RD`` or
``UNC_WR`` that issued while a writeback of its line was open, which is
stricter than the specification (a command waits only for the writebacks
outstanding at its verdict) and failed ``test=writeback_order`` once the hang
was gone. It now fails a command that issued after the readout of an
unreported writeback of its line, checked when that writeback is reported.
On a copy of the RTL whose command issue ignores the hold it fails (``ddr0: a
command of 18a00096 issued at cycle 935, while the writeback read out at cycle
832 was not reported``).

Before the run, on d523708 to 6ffe6d0 in the working tree: all twelve bench
runs passed in Verilator; the reference model's 46 tests passed with
``tests/cases/reference.memh`` regenerated; the tag core's unit bench passed
its nine runs once its model kept the dirty broken way and its random phase
stopped injecting into a way already corrupted; the periphery and top unit
benches passed unchanged.

The run
-------

A first start on 6d5f0dd (08:24) was stopped at 09:03, during the partition's
global routing and the top's placement: the CI run beside it showed the top's
``signoff run --early`` failing on the top's SDC (no clock gate in shift
mode), and the top's stages all take the SDC as an input, so the run could
not have passed. cf7803a fixed the SDC, and ``make signoff RECORD=1`` started
again from an empty folder at 09:07 (``/var/cache/danangor-tag/run2``). The
CI script ran beside it on a clean clone of cf7803a (09:08 to 09:26, at the
lowest priority) and passed: both benches and their mutants, the partition
through placement, both early sign-offs and the floorplan and scan checks.

Figures up to routing, the partition at 10 threads and the top at 4:

=====================  =====================  =====================
Stage                  tag_partition          hbm_tag_ctrl
=====================  =====================  =====================
synthesized cells      46,584                 26,928
placement              +4.4 ps setup          -1.8 ps setup
                       (ideal clocks)         (ideal clocks)
clock tree             +4.5 / +12.9 ps        +2.7 / +5.4 ps
global route           +20.0 / +10.0 ps,      +20.2 / +7.5 ps,
                       no overflow            no overflow
detailed route         0 violations,          0 violations,
                       520,353 um             322,653 um
=====================  =====================  =====================

Setup and hold are the flow's own figures at SS and FF. The release run's
partition had 46,402 synthesized cells; the 182 more are the tracker's age
bits and their logic.

The partition's ECO read -43.4 ps setup and +2.2 ps hold before its first
round (the release run: -31.2 ps and -3.2 ps), and -25.8 ps and -0.6 ps on the
extracted parasitics after it. The first round's repair had predicted +5.9 ps
on the worst path, ``answer_index[4]`` into the completion tracker's update
queue; once routed the worst path moved to ``u_rsp1.storage[7][9]``.
