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
round (the release run: -31.2 ps and -3.2 ps). Its three rounds, each read on
newly extracted parasitics at the start of the next::

    before round 1: worst setup -43.4 ps, worst hold 2.2 ps, 0 slew or capacitance violations, 4 clock nets over 55 ps
    before round 2: worst setup -25.8 ps, worst hold -0.6 ps, 0 slew or capacitance violations, 3 clock nets over 55 ps
    before round 3: worst setup -6.4 ps, worst hold 6.0 ps, 0 slew or capacitance violations, 3 clock nets over 55 ps
    after ECO round 3: worst setup 5.5 ps, worst hold 6.0 ps, 0 slew or capacitance violations, 3 clock nets over 55 ps

The first round's repair predicted +5.9 ps and the second's +6.5 ps; routed,
they read -25.8 ps and -6.4 ps. The final stage read +5.4 ps setup and +0.5 ps
hold. Every round logged 21 port registers more than 40 ps late with no leaf
near the mean within 20 um, among them ``cfg_op_set_q[0]`` to ``[8]`` at +61
ps (``no leaf of port:clk within 10 ps of the mean and 20 um``).

The partition's sign-off
------------------------

``make signoff-partition`` ran from 13:05 to about 14:15, beside the top's
ECO::

    SIGNOFF FAIL tag_partition (not signed off): 21 passed; failed: gatesim,
    equiv, rtl, power, ir, clocks; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

=========================  ==============================================
Item                       Figure
=========================  ==============================================
setup, SS                  +5.4 ps in func and bist (+9.005 ns in shift)
hold                       +6.0 ps at FF in every mode, shift included
                           (+16.1 ps at SS)
port register skew         FAIL: 0.0615 ns at ``cfg_op_set_q[4]`` from the
                           mean of 0.402 ns (at most 0.05), 13 of 449 over
clock pin slew, TT         43.1 ps
equivalence                FAIL: 40 of 12,097 registers' next states differ
                           from the synthesized netlist, ``ddr_wb_addr[*]``,
                           ``ddr_wb_mask[*]``, ``ddr_wb_poison``
against the RTL            FAIL: 94 of 12,181 registers, the same 40 and
                           those of the command queues' hold bits, credits
                           and pointers
gatesim                    FAIL: 15 of 24 runs; every final-netlist run but
                           three fails, such as ``ddr2: writeback of
                           000aa856 (poison 0 mask 00) loses the poison of
                           the line read out of way 2 (mask 3f)``
power, ir                  not measured: the workload fails on the final
                           netlist (watchdog)
placed cells               52,802, 57.5% of the core
synthesized cells          46,580, 12,097 registers
routed wire                520,653 um, 0 router violations, 0 DRC markers
                           beyond the stock rules
bench, coverage, mutants   pass: 100% of lines, 99.7% of branches, 30 of 30
                           and 20 of 20 mutants
=========================  ==============================================

Slack now holds in shift mode with every register behind the clock gates
timed: +6.0 ps of hold, the same as in the functional mode, since the flow
repairs in a mode with the gates open.

Where the netlist went wrong
----------------------------

The equivalence failure is a fault of the flow, not of the RTL: the
synthesized netlist passed the bench at gate level, and the final one fails.
To find the stage, sign-off's equivalence item alone was run on the stage
databases, each with its own output folder and a copy of the partition's
configuration naming that database (outside the repository): ``4_place``
passed (6 of 6 items), and ``5_cts``, ``6_grt`` and ``7_eco`` each failed on
the same 40 registers. So the clock tree stage broke it.

In ``4_place.v`` and ``5_cts.v`` the fan-in of ``ddr_wb_addr[0]`` differs in
one place. The buffer ``place8185``, which placement's repair put on the
output of ``u_core.u_dirty.dirty[78]`` (net ``_02154_``), is fed at the tree
stage from ``dirty[790]`` (net ``_03112_``) through two new buffers
``wire10090`` and ``wire10089``. At the same time the scan input of the flop
after ``dirty[790]`` in the chain moved from ``_03112_`` to ``_02154_``.

The tree stage was then run again by hand from the run's ``4_place.odb`` at
the same thread count, with netlists written between its steps: the input of
``place8185`` is already on ``_03112_`` right after ``scan_restitch``, and
repair adds the two buffers after that. The cause is in ``scan_tail_pin``
(``flow/scan.tcl``). To find the pin that takes a chain's last scan output, it
walks back from ``scan_out[k]`` through buffers, and the re-stitch then moves
that pin onto the new tail flop's output. Placement's repair had put
``place8185`` on ``dirty[78]``'s output net, which fed both the old chain end's
path to ``scan_out[3]`` and functional logic. The walk went through it, so the
re-stitch moved the buffer, and with it the functional loads, onto
``dirty[790]``. The release run's netlists passed equivalence because no
chain-end buffer there was shared with functional loads.

The walk now stops at a buffer whose output net has any load besides the
next pin of the path, so only buffers of the chain's own path move. With that
change the tree stage was run once more by hand from the same ``4_place.odb``
(10 threads): ``place8185`` keeps ``_02154_``, the stage reads +4.5 ps setup
and +12.9 ps hold as in the run, and sign-off's equivalence item on its
``5_cts.odb`` passes (``PASS equiv 6 of 6 items passed``). The stages after it
have not been rebuilt on the change.

What did not run
----------------

The top's ECO ran on the partition's final views after 13:05 (-18.9 ps setup
and -6.9 ps hold before its first round, +5.8 ps and +5.7 ps before its
third). The top's sign-off, the hand-off views and the project's own checks
(flat timing, IR at 1.25 times the power, four-state reset, memory BIST and
scan shift on the final netlists) did not run, and all of them would have
rested on the broken partition netlist. ``runs/signoff.csv`` was not
renewed from this run.

The ``make signoff`` run was stopped at 15:08, during the top's third ECO
round, to free the machine for the check above.

Next steps: check each stage's netlist against the synthesized one inside the
flow, so that a run stops where the function changes; move the ``cfg_op_*``
port registers onto a leaf near the mean; then one ``make signoff`` again on
the fixed chain walk.

The second run
--------------

Three flow changes followed the fault-fix run's diagnosis:

* fbeba96, ``flow/scan.tcl``: the chain-end walk stops at a buffer that also
  feeds functional logic (above).
* 85f45f3, ``Makefile`` and the partition's sign-off configuration:
  ``make stage-equiv STAGE=NAME`` runs sign-off's equivalence item alone on
  one of the partition's stage databases, and ``make signoff`` runs it on the
  tree stage's database and stops there if it fails. On the fault-fix run's
  ``5_cts.odb`` it fails on the same 40 registers (``FAIL equiv 5 of 6 items
  passed``).
* 1eb972b, ``flow/port_balance.tcl``: after the tree stage's port register
  moves, the parasitics are estimated again and every moved register that
  now reads beyond the bound and further from the mean than before goes back
  to its own net. All 13 registers over the skew bound at the fault-fix run's
  sign-off had been moved at its tree stage from about -22 ps onto one split
  leaf read at +7.4 ps (5 loads), 7 to 19 um away; they read +20 to +24 ps at
  the end of that stage, +46 to +64 ps at global route, and no ECO round found
  a leaf near the mean in reach for them.

Before 1eb972b, 47c8163 tried a cap of four registers that one plan may hang
on one leaf. ``make signoff RECORD=1`` of a clean clone of 47c8163 started at
16:17 (``/var/cache/danangor-tag/run3``). Its placement was byte-identical to
the fault-fix run's. Its tree stage passed sign-off's equivalence item
(run by hand, 6 of 6), but the cap left many registers with no leaf: the tree
stage moved 43 registers where the fault-fix run moved 66, and global route
read +0.6 ps setup (the fault-fix run +20.0 ps) with port registers up to
+88.9 ps (``req_id_q[0]``; the fault-fix run +64.3 ps). The run was stopped
there, at 17:08, and 1eb972b replaced the cap.

A check of the top, not part of any run: sign-off's slack item alone on the
fault-fix run's top ``8_final.odb`` (with that run's partition views, whose
netlist had the broken buffer) passed in every mode, shift included (``PASS
slack 69 of 69 items``, +5.8 ps setup and +5.8 ps hold).

``make signoff RECORD=1`` of a clean clone of 1eb972b started at 17:05
(``/var/cache/danangor-tag/run4``). Its build folder began as a copy of the
stopped run's synthesis, floorplan, grid and placement of the partition, whose
inputs are unchanged by 1eb972b (the stages' stamps matched, and make started
at the tree stage); everything from the tree stage on, and all of the top,
was built in this run. The partition at 10 threads:

* tree stage: the plan moved 66 port registers and added 4 taps; 23 moves
  read further from the mean once made and went back, among them all 13 of
  the fault-fix run's skew misses (``cfg_op_set_q[4]``: -22.9 ps before, +23.6
  ps on the new leaf, back to ``clknet_leaf_141_clk_regs``). +4.1 ps setup,
  +12.9 ps hold; port registers at most +61.0 ps from the mean
  (``stat_fill_pending``, moved at global route).
* ``make stage-equiv STAGE=5_cts`` in the run: ``PASS equiv 6 of 6 items
  passed``.
* global route: +20.0 ps setup, +10.0 ps hold. Port registers at most +66.2 ps
  from the mean, at ``u_core.u_lookup.rd_op_q[34]``, the head of scan chain
  0 (-3.0 ps at the tree stage, where the re-stitch chose it as the chain's
  head); no leaf of its clock gate lay in reach. Next are ``req_mask_q[7]``,
  ``[2]`` and ``[0]`` at +49.3 ps; the fault-fix run had 13 registers from
  +45.6 to +64.3 ps here.
* detailed route: 0 violations. The ECO read -32.6 ps setup and -4.4 ps hold
  before its first round (the fault-fix run -43.4 ps and +2.2 ps) and +1.8 ps
  and +6.3 ps before its second. Its port register step found 10 registers
  more than 40 ps from the mean and moved 2; ``rd_op_q[34]`` read +73.9 ps,
  ``req_mask_q[0]``, ``[2]`` and ``[7]`` +51 ps, all with no leaf in reach.

On that routed database with its extracted parasitics (a session of its own,
outside the flow), every leaf of ``rd_op_q[34]``'s clock gate within 15 um read
+58 to +128 ps from the mean and those near the mean lay 75 um away or more:
the delay sits in the wire from ``clkbuf_3_6__f_u_core.u_lookup.rd_clk`` to
the leaf buffer ``clkleaf_538978`` (79.8 ps for that stage at SS), so no move
of the clock pin could help. For ``req_mask_q[0]`` the leaves within 20 um
read -20 to -17 ps or +12 to +13 ps with 20 loads each, outside the ECO's
10 ps window and at its load limit. Taps at the ECO, a buffer fed from the
leaf buffer's input, were tried on the fault-fix run's final database and read
later, not earlier (``cfg_op_set_q[4]`` +54.0 against +53.3 ps, placement
estimates), so they were not used.

6eb3a5f changes the ECO stage alone (``flow/eco_scan.tcl``, ``flow/eco.tcl``):

* a chain end more than 40 ps from the mean on the extracted parasitics
  trades places in the chains with the nearest scan flop within 20 um that
  reads within 20 ps and is neither a port register nor next to it in a
  chain: the two scan inputs swap nets, and so do the first pins of the two
  links out;
* the port register step plans a second time, on the same parasitics, with
  twice the window and up to four loads more, for the registers that the
  first plan left, onto leaves that the first plan does not use.

Tried on the routed database above without routing: ``rd_op_q[34]`` trades
with ``q_set[6]`` (+3.6 ps, 1.3 um away), 8 registers move instead of 2
(``req_mask_q[*]`` to ``clknet_leaf_145_clk_regs`` at -16.9 ps, 2 to 7 um
away), ``scripts/check_scan.py`` passes on the result (4 chains, 12,097
flops) and sign-off's equivalence item passes on it (``PASS equiv 6 of 6
items passed``).

The run's ECO was in its second round at 19:50 when it was stopped, since its
port register misses would have failed sign-off's clocks item. The top had
finished detailed routing by then with 0 violations (+19.9 ps setup and
+10.2 ps hold at global route). ``make signoff RECORD=1`` of a clean clone of
6eb3a5f started at 19:51 (``/var/cache/danangor-tag/run5``) on the same build
folder: every stage up to both levels' detailed routing was up to date by its
stamp, sign-off's equivalence item passed again on the tree stage's database,
and the partition's ECO started again from its first round.

The run of 6eb3a5f, up to the end of its session (all figures from its logs):

* ECO round 1 (from 19:53): ``rd_op_q[34]`` (+73.8 ps) traded places with
  ``q_set[6]`` (+3.6 ps, 1.3 um away), and 8 port registers moved (2 in the
  10 ps window, 6 more in the 20 ps one); +1.8 ps setup and +6.3 ps hold after
  it. Before round 2, on the newly extracted parasitics, no port register lay
  more than 40 ps from the mean (``scan ends: every chain end within 40 ps of
  the mean``), nor before round 3.
* after round 2: +5.5 ps and +6.3 ps; before round 3 +2.4 ps; after round 3
  +5.5 ps setup and +6.3 ps hold, 0 router violations. The ECO stage took
  105 minutes.
* final stage: **-19.7 ps setup** (hold +6.3 ps) on one path, ``rst_n`` to
  ``pch0_cpl_credit`` through ``_74382_`` (AND2x2, 151.8 ps of slew into 18.2
  fF) and the output buffer; the next path, to ``pch1_cpl_credit``, has
  +70.4 ps. The final stage's port budget counts from
  ``u_core.hist_state[181]``, whose clock arrives at 448.0 ps. The ECO's last
  reading was +5.5 ps. Why the two stages disagree by 25 ps on this path has not
  been found yet. The two candidates are the budget's reference register,
  which each stage picks when it reads the constraints, and the final stage's
  parasitics. Neither has been checked.

The partition's GDS was written at 21:49. Its abstract was being made, and
its sign-off and the top's ECO had not started, when the session that started
the run ended. So no sign-off has judged this run. The stages up to
``8_final.gds`` of the partition and ``7_route.odb`` of the top are in the
build folder ``/var/cache/danangor-tag/run4-build``.

The run of 87d48cf
------------------

What the last section left open was read first on the build folder's own
files. The run log of 6eb3a5f shows that the partition's sign-off had in fact
started at 21:45, on the final database above, and that its slack item had
passed (``PASS slack 54 of 54 items``) before the session ended: sign-off
reads ``rst_n`` to ``pch0_cpl_credit`` at +133 ps. Its budget is
``set_max_delay -ignore_clock_latency`` of the period, the 550 ps south input
delay and the mean clock arrival, and sign-off's effective SDC gives 1.958 ns
(a mean of 408.1 ps), where the final stage's report gives 1.819 ns (269.3 ps).
The final stage read the constraints on the ECO's database before the SPEF,
so ``mean_clock_arrival`` and ``at_mean_arrival`` measured the tree without
wires: the mean came out 139 ps early and the port budgets' reference register
(``u_core.hist_state[181]``) read 448.0 ps once the wires were loaded. The ECO
stage already reads the constraints after its extraction. 87d48cf does the
same in ``flow/final.tcl``; the partition's final report then reads +5.5 ps
setup and +6.3 ps hold, the ECO's last figures. The final database itself is
written before the constraints are read, and the abstract's stamp found it
unchanged.

``make signoff RECORD=1`` of a clean clone of 87d48cf ran from 22:55 on
2026-12-24 on the same build folder (10 threads for the partition and for
the top's ECO, 4 for the top's earlier stages, sign-off at ``-j 7``). Every
stage up to the partition's ECO and the top's detailed routing was up to date
by its stamp; sign-off's equivalence item passed again on the partition's
tree stage. The partition's final stage and GDS ran again, then its sign-off
beside the top's ECO:

::

    SIGNOFF PASS tag_partition: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

=========================  ==============================================
Item                       Figure (partition, run of 87d48cf)
=========================  ==============================================
setup, SS                  +5.5 ps in func and bist (+9.006 ns in shift)
hold                       +6.3 ps at FF in every mode, shift included
                           (+26.9 ps at SS)
port register skew         0.0385 ns at SS (``req_id_q[6]``, mean
                           0.4081 ns), 0 of 449 over 0.05 ns; 0.0314 ns at
                           TT, 0.0275 ns at FF
clock pin slew, TT         42.4 ps
equivalence                12,097 of 12,097 registers' next states, 257
                           outputs and 570 macro inputs equal to the
                           synthesized netlist
gatesim                    24 of 24 runs, synthesized and final netlists
power, IR                  43.19 mW on the workload; 0.335% (VDD) and
                           0.332% (VSS) against 0.5%
placed cells               52,820, 57.5% of the core
synthesized cells          46,580, 12,097 registers
routed wire                523,577 um, 0 router violations, 0 DRC
                           markers beyond the stock rules
bench, coverage, mutants   pass: 100% of lines, 99.7% of branches, 30 of 30
                           and 20 of 20 mutants
=========================  ==============================================

The top's ECO (from 22:59, 10 threads) read -19.8 ps setup and +6.5 ps hold
on the routed top before its first round, +5.5 ps and +7.2 ps after it, and
made no port register move, since the ECO's moves were the partition's alone.
Its final stage read +5.6 ps setup and +7.2 ps hold. The top's sign-off
(from 00:40):

::

    SIGNOFF FAIL hbm_tag_ctrl (not signed off): 27 passed; failed: clocks;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

=========================  ==============================================
Item                       Figure (top, run of 87d48cf)
=========================  ==============================================
setup, SS                  +5.6 ps in func and bist (+3.697 ns in shift)
hold                       +7.2 ps at FF in every mode (+33.0 ps at SS)
port register skew         FAIL: 0.0785 ns at SS against 0.05 (4 of 232
                           over), 0.0621 ns at TT and 0.0530 ns at FF (3
                           over): ``push_data[19]``, ``[20]`` and ``[23]``
                           of fab1's first request queue at +78.5 ps
                           (``fab1_req_addr[3]``, ``[4]``, ``[7]``) and
                           the scan chain end ``u_error_log.bank_wdata_q[45]``
                           (``scan_out[16]``) at +56.7 ps, from a mean of
                           0.6873 ns
clock pin slew, TT         33.1 ps
power, IR                  197.7 mW on the workload with its partitions;
                           1.427% (VDD) and 1.344% (VSS) against 1.9%
placed cells               31,568 of the top's own, 73.4% of the core
routed wire                321,820 um, 0 router violations, 0 DRC markers
                           beyond the stock rules
equivalence, gatesim,      pass (24 of 24 runs)
rtl
coverage, mutants          99.7% of lines, 99.5% of branches; 29 of 30 and
                           20 of 20 mutants (the statistics counter's bit 21
                           survives, as in the release run)
=========================  ==============================================

The four registers read the same on the routed top before its ECO (+78.5 and
+56.7 ps), so routing, not the ECO, put them there. The top's port registers
also count the partitions' clock pins (about 350 ps before clk's mean, their
insertion delay lying inside them) and the ``tck`` and ``hclk`` registers
(about 570 ps before it), which is why the partition's move step could not
simply run at the top. 51e7cab runs it at the top with the top's own
registers on ``clk`` alone (235 of the 466 that ``port_registers`` finds).
Planned on this run's final top database, it finds no leaf within 10 ps of
the mean, and leaves at +10.4 to +17.5 ps, 4 to 7 um away, for all four in
the second plan's 20 ps window.

``make handoff`` then wrote the hand-off views of both levels (GDS, LEF,
Liberty by corner, netlist, SPEF and SDC); they were not read back
(``make handoff-readback`` is not part of ``make signoff``). ``make
own-checks`` on the final databases, three at a time, all PASS:

* ``scripts/flat_timing.py``: both levels' netlists linked flat, every mode
  at both corners, 0 unannotated drivers, every register clocked::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS unannotated   time
      bist   fast        245.9        0.0        6.3        0.0           0   487s
      bist   slow          4.6        0.0       26.9        0.0           0   498s
      func   fast        245.9        0.0        6.3        0.0           0   446s
      func   slow          4.6        0.0       26.9        0.0           0   459s
      shift  fast       3839.2        0.0        6.3        0.0           0   492s
      shift  slow       3696.6        0.0       26.9        0.0           0   461s
      flat_timing: PASS, 6 sessions, every slack at least 0 ps

  Each partition's registers are clocked 23.0 to 36.1 ps after the top's at
  the slow corner (22.1 to 40.0 ps at the fast one);
* ``scripts/ir_check.py`` at 1.25 times the workload's power (partition
  53.99 mW, top 247.07 mW, the SRAMs at their set power)::

      rail  partition        top  top at pins        sum   (% of 0.7 V, 1.25 x power)
      VDD      0.420%     1.760%       1.756%     2.176%
      VSS      0.410%     1.600%       1.598%     2.008%

  against 0.625%, 2.375% and 3%;
* ``scripts/four_state_reset.py``: 31 control outputs known in 43,242 samples
  over 1,500 ``clk``, 600 ``hclk`` and 75 ``tck`` cycles after reset;
* ``scripts/bist_netlist.py``: clean, single, limit and every-macro runs as
  expected;
* ``scripts/scan_shift.py``: a 64-bit signature through every chain of both
  levels (partition chains of 3,024, 3,024, 3,024 and 3,025 flops; top chains
  16 to 19 of 2,855, 2,855, 117 and 72);
* the floorplan and scan checks on the final databases: partition 57.5% of
  its core, SLVT 5.5% of cells and 4.7% at the top, M6 left to the top 35.6%
  of the tracks (36.7% free of partition wires after routing), channels of
  11.664 um, every scan flop on a chain (12,097 in the partition, 5,899 in
  the top).

``make signoff`` ended with status 2, from the top's sign-off alone. The
figures of both levels are in ``runs/signoff.csv`` (``--record``). The
pictures ``doc/images/tag_partition_final.png`` and
``doc/images/hbm_tag_ctrl_final.png`` / ``hbm_tag_ctrl_small.png`` were drawn
from this run's final DEF and GDS by ``scripts/layout_picture.py``, as in the
release run.

The top's ECO with its own port register moves
----------------------------------------------

The top's ECO stage of 51e7cab was then run on a copy of this run's routed
top (``7_route.odb``), with the partition's final views of this run: the
make recipe's rounds, each a session of ``flow/eco.tcl`` at 10 threads as
``make signoff`` runs it, then ``flow/final.tcl``, the GDS merge and the top's
whole sign-off, in a folder of its own. It is not a ``make signoff`` run: that
would build the partition's ECO again too, since its stamp covers
``flow/eco.tcl``, whose partition branch 51e7cab leaves as it was.

* round 1 (from 01:24): no leaf within 10 ps of the mean, then the four
  registers moved in the 20 ps plan (``push_data[19]`` to
  ``clknet_leaf_283_clk_regs`` at +10.4 ps, ``[20]`` and ``[23]`` to
  ``clknet_leaf_281_clk_regs`` at +10.9 ps, ``bank_wdata_q[45]`` to
  ``clknet_leaf_35_clk_regs`` at +17.5 ps, 4 to 7 um away); -19.8 ps setup
  and +6.5 ps hold before it, +5.5 ps and +7.2 ps after it;
* before round 2, on the newly extracted parasitics: 0 of the top's own
  ``clk`` port registers more than 40 ps from the mean (687.2 ps);
* after round 3 and in the final stage: +5.6 ps setup and +7.2 ps hold, as in
  the run of 87d48cf.

On the final database, read as sign-off reads it, the top's own ``clk`` port
registers lie from -18.0 ps (``reset_root_q``) to +39.8 ps
(``part_cfg_op_flip[5]``, the end of scan chain 17) from the mean; the four
moved ones read +11.6 to +17.7 ps.

The top's sign-off on this database, from 03:55 to 05:02 (``-j 9``), with
the GDS merged from its final DEF and the partition's GDS of the run of
87d48cf: **clocks** passed (33 of 33 items), as did slack (69 of 69), electrical,
equivalence, gatesim (24 of 24), rtl, lvs, routing, coverage, mutants and
DRC (273 windows); its verdict was SIGNOFF FAIL on two items that the
trial's folder, not the layout, failed. The folder had no sign-off of the
partition when the run started (it was linked in at 04:00): so ``levels``
failed (``tag_partition: no run of its own has judged this GDS``), and the
power item passed on the top's own 24.9 mW without its partitions (197.7 mW
in the run of 87d48cf), which leaves its power and IR figures unjudged.
``record`` failed against the older ``runs/signoff.csv`` of the folder's
checkout (cell area, power, wire length).

The project's own checks on the trial's top netlist (the partition's from
the run of 87d48cf), run by hand in the same folder: ``check_floorplan.py``
and ``check_scan.py`` pass on the top's final database, and
``four_state_reset.py``, ``bist_netlist.py`` and ``scan_shift.py`` pass as in
the run of 87d48cf. ``flat_timing.py`` and ``ir_check.py`` read sign-off's
netlists, SPEF and power: started before sign-off had written them, both
failed as they should (``no netlist or view
build/signoff/hbm_tag_ctrl/layout/final.v``; ``no power for the partition``),
and once sign-off had, both passed::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS unannotated   time
      bist   fast        246.1        0.0        6.3        0.0           0   393s
      bist   slow          4.6        0.0       26.9        0.0           0   404s
      func   fast        246.1        0.0        6.3        0.0           0   427s
      func   slow          4.6        0.0       26.9        0.0           0   436s
      shift  fast       3839.2        0.0        6.3        0.0           0   403s
      shift  slow       3696.6        0.0       26.9        0.0           0   449s
      flat_timing: PASS, 6 sessions, every slack at least 0 ps

      rail  partition        top  top at pins        sum   (% of 0.7 V, 1.25 x power)
      VDD      0.420%     1.760%       1.756%     2.176%
      VSS      0.410%     1.600%       1.598%     2.008%

What is left: one ``make signoff RECORD=1`` of the newest commit, which
rebuilds both ECOs and judges both levels in one run, and the hand-off views
read back.

The run of 7070e8b
------------------

``make signoff RECORD=1`` of a clean clone of 7070e8b (the flow of 51e7cab;
the commits after it change only the records, pictures, README and
``signoff/pending``) ran from 05:27 to 10:05 UTC on
2026-12-25, on the build folder of the runs above, with the same thread counts
(10 for the partition and for the top's ECO, 4 for the top's earlier stages,
sign-off at ``-j 7``). Every stage up to the partition's ECO and the top's
detailed routing was up to date by its stamp; sign-off's equivalence item
passed again on the partition's tree stage (``PASS equiv 6 of 6 items
passed``). The make target ended with status 0.

The partition's ECO ran again from its first round, since its stamp covers
``flow/eco.tcl``, and repeated the run of 87d48cf: -32.6 ps setup and -4.4 ps
hold before round 1, +1.8 ps and +6.3 ps before round 2, +2.4 ps before round
3, +5.5 ps and +6.3 ps after it, 0 router violations. Its final database came
out byte for byte as before (the abstract's stamp found it unchanged), and so
did its picture. The partition's sign-off, beside the top's ECO:

::

    SIGNOFF PASS tag_partition: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

with every figure of the run of 87d48cf's table (``runs/signoff.csv`` is
unchanged for the partition).

The top's ECO (from 07:05) repeated the trial of the section above: the four
registers moved in round 1 to ``clknet_leaf_283_clk_regs`` (+10.4 ps) and
``clknet_leaf_281_clk_regs`` (+10.9 ps) and ``clknet_leaf_35_clk_regs``
(+17.5 ps); -19.8 ps setup and +6.5 ps hold before it, +5.5 ps and +7.2 ps
after it; no port register more than 40 ps from the mean (687.2 ps) before
rounds 2 and 3; +5.6 ps and +7.2 ps after round 3. The top's final database
and netlist are byte for byte the trial's (``8_final.odb`` md5 bd1c2c78,
``8_final.v`` af66f5a0). The top's sign-off (08:36 to 09:44):

::

    SIGNOFF PASS hbm_tag_ctrl: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

=========================  ==============================================
Item                       Figure (top, run of 7070e8b)
=========================  ==============================================
setup, SS                  +5.6 ps in func and bist (+3.697 ns in shift)
hold                       +7.2 ps at FF in every mode (+33.0 ps at SS)
port register skew         0.0398 ns at SS on ``clk`` (0 of 232 over 0.05
                           ns; ``part_cfg_op_flip[5]``, the end of scan
                           chain 17, at +39.8 ps from a mean of 0.6872
                           ns), 0.0289 ns at TT, 0.0221 ns at FF; ``hclk``
                           0.0318 ns (at most 0.125), ``tck`` 0.0541 ns
                           (at most 1)
clock pin slew, TT         33.1 ps
electrical                 0 pins over; worst slew 0.3081 ns against 0.32
power, IR                  197.7 mW on the workload with its partitions
                           (each at the 43.19 mW of its own run); 1.427%
                           (VDD) and 1.344% (VSS) against 1.9%
placed cells               31,568 of the top's own
routed wire                321,814 um, 0 router violations; DRC on 273
                           windows, 0 markers beyond the stock rules
levels                     the partition's own sign-off says PASS
equivalence, gatesim,      pass (24 of 24 gatesim runs)
rtl, lvs
coverage, mutants          pass; 29 of 30 and 20 of 20 mutants (the
                           statistics counter's bit 21 survives)
=========================  ==============================================

``make handoff`` then wrote both levels' views, and ``make own-checks``, three
at a time, all PASS on the final netlists (top ``8_final.v`` sha256
6fe0e5150c14, partition 2d4b70709ef6):

* ``scripts/flat_timing.py``, every mode at both corners, 0 unannotated
  drivers, every register clocked::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS unannotated   time
      bist   fast        246.1        0.0        6.3        0.0           0   350s
      bist   slow          4.6        0.0       26.9        0.0           0   345s
      func   fast        246.1        0.0        6.3        0.0           0   373s
      func   slow          4.6        0.0       26.9        0.0           0   382s
      shift  fast       3839.2        0.0        6.3        0.0           0   350s
      shift  slow       3696.6        0.0       26.9        0.0           0   394s
      flat_timing: PASS, 6 sessions, every slack at least 0 ps

* ``scripts/ir_check.py`` at 1.25 times the workload's power (partition
  53.99 mW, top 247.07 mW)::

      rail  partition        top  top at pins        sum   (% of 0.7 V, 1.25 x power)
      VDD      0.420%     1.760%       1.756%     2.176%
      VSS      0.410%     1.600%       1.598%     2.008%

  against 0.625%, 2.375% and 3%;
* ``scripts/four_state_reset.py``: 31 control outputs known in 43,242
  samples;
* ``scripts/bist_netlist.py``: clean, single, limit and every-macro runs as
  expected;
* ``scripts/scan_shift.py``: a 64-bit signature through every chain of both
  levels (partition chains of 3,024, 3,024, 3,024 and 3,025 flops; top chains
  16 to 19 of 2,855, 2,855, 117 and 72);
* the floorplan and scan checks on both final databases, with the figures of
  the run of 87d48cf.

``runs/signoff.csv`` holds this run's figures (``--record``; the top's power
and wire length differ from the run of 87d48cf in the last digit). The
pictures of the top and its drop maps were drawn again from this run; the
partition's came out identical.

Release bars
~~~~~~~~~~~~

``signoff run --release`` then ran at both levels on this run's build, with
folders of their own (``build/signoff-release/``), beside the CI script on a
clean clone of 5aa1d5b (at the lowest priority; it passed, exit 0): the
partition from 10:06 to 10:55 (``-j 4``), the top from 10:06 to 11:34
(``-j 6``)::

    SIGNOFF PASS tag_partition: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS hbm_tag_ctrl: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

Both reports carry ``"release": true``; the record check passed at each level
(18 of 18 recorded figures against ``runs/signoff.csv``).

Hand-off views read back
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` on this run's ``build/handoff`` (22 sessions, three
side by side, 457 s) ended with FAIL on 5 problems:

* the GDS of both levels holds the SRAM cells empty (4 instances of 2 cells in
  the partition, 18 of 3 at the top), as in the release run;
* new since the release run: the partition's SDC in shift mode gives
  ``read_sdc`` 183 messages at each of the three corners, one per clock gate,
  ``Warning 1521: propagated logic value 1 differs from constraint value of 0
  on pin u_core.u_merge_buffer.g_entry[0].u_gate/SE`` and so on. That is the
  shift mode's case analysis 0 on the gates' test enables, set on purpose
  against ``test_mode``'s 1 so that the registers behind the gates are timed.
  In a session of its own on the same views (slow corner, shift mode), all
  12,101 of the partition's edge-triggered registers and macros were clocked
  by ``clk``, so OpenSTA keeps the constraint's value. The top's SDC reads
  without messages, since the top has no clock gates of its own and the
  readback reads the partitions as their views.

Every LEF, Liberty view and SPEF read back, and so did the other SDC sessions:
the partition 149.04 um square with 454 pins, the top 642.168 x 204.660 um
with 1,159; 52,813 of the partition's nets and 33,113 of the top's annotated.
Both findings stay in ``signoff/pending`` (``handoff_readback``); an SDC that
times the gated registers in shift mode without the warning would change the
constraints, which every stage's stamp covers, so it would mean a new layout
run.
