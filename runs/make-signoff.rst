One make signoff from a clean checkout
======================================

The closure record (``closure-run.rst``) ended on a partition whose port
registers did not hold once routed: the tree stage balanced the register tree
against the gated trees on placement estimates, routing then clocked the gated
trees about 37 ps later than estimated, and the port registers, nearly all on
the register tree, ended about 45 ps before the mean clock arrival. This record
covers the fix, made at global routing, and one ``make signoff RECORD=1`` of
both levels from a clean clone with an empty ``build/`` on this machine
(15 cores, 48 GB).

The register tree balanced on the routes
----------------------------------------

Read on the partition rebuild of ``closure-run.rst`` at the slow corner, as
sign-off reads an arrival (midway between early and late), with a probe that
groups the 11,981 register clock pins by their clock source:

=======================  ============  ============  ============
Parasitics               mean          register      gated trees
                                       tree (2,855)  (9,126)
=======================  ============  ============  ============
tree stage, placement    374.1 ps      372.5 ps      374.6 ps
estimates
global route             415.1 ps      394.4 ps      421.6 ps
final, extracted         413.6 ps      387.3 ps      421.9 ps
=======================  ============  ============  ============

Global routing reads the final mean within 1.5 ps, so the balance moved there.
``flow/grt.tcl`` now measures the register tree against the other sinks on the
routes and adds delay buffers in front of it (``plan_register_chain_additions``
and ``add_register_chain_buffers`` in ``flow/clock_balance.tcl``), then moves
port registers still more than 30 ps from the mean to a leaf near it within
20 um (``plan_port_registers`` and ``apply_port_plan`` in
``flow/port_balance.tcl``, which the tree stage and the ECO use as well).

Three ways of editing at that stage failed before this one, each run on the
partition's tree stage database on this machine (commit 2e79bb3 and work
between it and 46d1bdf):

* edits under placement estimates inside an incremental route: the next
  repair round stopped on EST-0104 (inconsistent parasitics state). The
  estimator lists every net that an edit touches as stale once it has
  estimated anything, and only a placement estimate empties that list; the
  routes' estimate leaves it full;
* a second full global route in the session after the edits: about 1,000 pins
  were left without routes (EST-0026 up to its message limit), and EST-0104
  followed all the same. The top's own balance at global routing does this
  (its log holds the same warnings), which is listed as a weakness below;
* edits with the routes' parasitics current: ``insert_buffer`` stopped the
  session on a floating-point exception.

``edit_on_routes`` therefore edits under placement estimates inside an
incremental route, then makes a placement estimate and the routes' estimate
in that order. On the tree stage database (commit 46d1bdf) the register tree
read 29.9 ps early on the routes, one delay buffer (BUFx12) went in, and 21
port registers moved; the stage's report then read the port registers from
-31.3 to +50.0 ps of the mean (median -2.2 ps, 8 over 40 ps), and global
routing needed two repair rounds (+17.1 ps setup, +10.0 ps hold). Read again
on the stage's database with the same probe: mean 412.8 ps, register tree
414.4 ps, gated trees 412.3 ps.

The leaf chosen for a move is now judged by the mean arrival of its own
registers rather than its driver's. On this database both rules chose the
same leaves, and the tree stage's netlist came out the same to the byte.

The run
-------

``make signoff RECORD=1`` started at 00:52 (UTC, 2026-12-23) on a clean clone
of commit 2e79bb3 with an empty ``build/`` linked to a cache folder. Its
partition's global routing would have met the floating-point exception above,
so the run was stopped at 01:05, once the partition's tree stage had ended,
and started again at 01:11 in the same clone on commit 46d1bdf. Synthesis,
floorplan, grid and placement of the partition were not run again: their
inputs were the same between the two commits (the stamps, sha256 digests of
every input, did not change). The tree stage ran again, since
``flow/port_balance.tcl`` had changed, and its netlist came out the same to
the byte as the one from 2e79bb3's scripts. The partial outputs of the stopped
top and of the partition's early views were deleted before the restart.
Nothing in the clone changed after 01:11 except ``signoff/pending`` (below).

Stage wall times (``scripts/stage_times.py``), the partition at 10 threads, the
top at 4 up to routing (beside the partition) and at 10 for its ECO and final
stage:

=================  ==============  ==============
Stage              tag_partition   hbm_tag_ctrl
=================  ==============  ==============
synthesis          0.6 min         0.2 min
floorplan          0.2 min         0.1 min
power grid         0.5 min         1.8 min
placement          5.8 min         2.5 min
clock tree         5.3 min         2.2 min
global route       11.6 min        3.3 min
detailed route     30.2 min        42.7 min
ECO (3 rounds)     44.2 min        43.6 min
final              1.5 min         1.0 min
=================  ==============  ==============

The partition
-------------

Tree stage: one clock gate moved beside its root at each of the two checks, 282
leaf nets split behind 1,288 buffers, 30 port registers moved and 5 taps, 2,695
hold cells; the port registers read within +40.9 ps of the mean on placement
estimates. Global routing: one delay buffer in front of the register tree, 21
port registers moved, two repair rounds to +17.1 ps setup and +10.0 ps hold,
57% utilization, no overflow, 11 register clock pins over 55 ps (worst
164.3 ps at ``u_core.hist_state[134]``). Detailed routing: 0 violations,
523,836 um. The ECO read -31.2 ps setup, -3.2 ps hold, 33 slew or capacitance
violations and 4 clock nets over 55 ps before its first round; it split those
4 leaves, moved 2 port registers more than 40 ps from the mean, added 161
cells and resized 14, and read -0.6 ps / +0.8 ps after the round, then
+5.6 ps / +5.2 ps after the second (4 cells) and the third (none).

Sign-off (``signoff run``, version 1.6d): the run's own partition sign-off,
started by ``make signoff`` beside the top's ECO, passed every item but two,
slack and clocks, which failed only because ``signoff/pending`` still held rows
for them with nothing left under them ("remove the row"). The rows were
removed (commit c6c5cb5), and ``signoff run signoff/tag_partition.toml -j 6
--record`` ran again on the same database from 03:06 to 03:23:

    SIGNOFF PASS tag_partition: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

=========================  ==============================================
Item                       Figure
=========================  ==============================================
setup, SS                  +5.6 ps (func and bist), into
                           ``u_completion.u_update_queue.storage[2][34]``
hold, FF                   +5.2 ps, into ``u_core.u_lookup.vd_state[79]``
port register skew         0.0359 ns at SS (``cfg_op_flip_q[5]`` at
                           0.4496 ns, mean 0.4137 ns), 0.0296 ns at TT,
                           0.0291 ns at FF; 0 of 448 over 0.05 ns
clock pin slew, TT         42.4 ps (at most 60)
data slew, SS              0.286 ns (at most 0.32), no pin over
static drop                0.332% VDD, 0.332% VSS (share 0.5%), at the
                           poison table SRAM
power, workload, TT        43.05 mW (SRAM power is the specification's
                           figure: an estimate)
placed cells               53,122, 57.4% utilization
DRC                        0 markers of the deck (258 rules)
gatesim                    24 of 24 runs
mutants                    30 of 30, control 20 of 20
=========================  ==============================================

``runs/signoff.csv`` holds the partition's figures of that run.

The top in the same run
-----------------------

Tree stage: 20 leaf nets split behind 75 buffers, 3,016 hold cells, +1.6 ps
setup and +7.7 ps hold on placement estimates. Global routing: +12.3 ps setup
and +6.7 ps hold after its repair, 2 register clock pins over 55 ps (worst
67.7 ps at ``u_partition0/clk``), no overflow. Detailed routing: 0 violations,
331,801 um. The ECO read -32.2 ps setup, -8.7 ps hold and 41 slew or
capacitance violations before its first round and +5.3 ps / +5.0 ps after it;
three pins stayed over their slew limit through all three rounds (below).

The top's sign-off in the run (``make signoff-top``, with the partition's
sign-off of 03:23 in place): SIGNOFF FAIL, 24 items passed, among them slack
(+5.3 ps setup, +5.9 ps hold), clocks, crossings, ir, lvs, routing, mutants (29
of 30 and 20 of 20) and coverage. Failed or open:

* drc, levels and gatesim failed only on their ``signoff/pending`` rows, with
  nothing left under them: the deck found no marker in its 273 windows (the
  SRAM strap fix of ``closure-run.rst`` held at the top), gatesim passed 24 of
  24 runs, and levels passed once the partition had. The rows were removed
  (commit 7275d52);
* electrical stayed open on its row: three inverters (INVx3) that drive the
  partitions' request address pins (``part_req_addr[11]``, ``[112]`` and
  ``[121]``) read 0.3294, 0.3249 and just over 0.32 ns at their outputs at SS,
  against 0.32 ns. The ECO's leftover handler buffered only cell inputs and
  said so in its log for these three in every round; ``repair_design`` works on
  its own estimates and did not see them. Commit a2a78bd gives such an output
  the next drive strength of its kind (INVx3 to INVx4).

The project's own checks in the run (``make own-checks`` on these databases):

* ``scripts/ir_check.py`` at 1.25 times the workload's power: PASS, partition
  0.410% on each rail (share 0.625%), from the bumps to the partition pins
  1.752% / 1.593% (2.375%), 2.162% / 2.003% in all (3%);
* ``scripts/flat_timing.py``: func and bist passed at both corners (+5.3 ps
  setup at the slow corner, +2.5 ps hold at the fast one, 0 unannotated nets);
  both shift runs stopped on a domain error in the script (the mean clock
  arrival of a register that no clock reaches in shift mode), so the check
  failed. Commit 8cc3470 counts such registers and leaves them out;
* ``scripts/four_state_reset.py``, ``scripts/bist_netlist.py`` (clean, single,
  limit and every-macro runs as expected), the floorplan and scan checks on the
  final databases, and ``scripts/scan_shift.py`` (a 64-bit signature through
  every chain of both levels): PASS.

The top's ECO again, on a2a78bd
-------------------------------

The top's ECO, final stage, GDS and views ran again in a second clone of
commit a2a78bd, whose ``build/`` started as a copy of the run's (``make -o
build/flow/tag_partition/7_eco.stamp THREADS=10 build/flow/hbm_tag_ctrl/8_final.gds
build/flow/hbm_tag_ctrl/hbm_tag_ctrl.lef``, 03:55 to 04:44). ``-o`` held the
partition's ECO stamp, which covers ``flow/eco_electrical.tcl``: without it make
would have run the partition's ECO again, whose three rounds had found no
leftover pin for the changed handler to act on. In the first round the handler
took the three inverters from INVx3 to INVx4; the rounds read +5.4 ps setup and
+5.0 ps hold with 0 slew or capacitance violations after the first, and +5.4 ps
and +5.8 ps after the third. The clone was then brought to commit dd4252b (no
flow file changed), the power sources were written again from the new DEF
(``scripts/power_sources.py``, 390 points a net from 52 bumps, no change to the
committed file), the partition's sign-off folder of 03:23 was copied in for the
levels check, and ``signoff run signoff/hbm_tag_ctrl.toml -j 7 --record`` ran
from 05:16 with the top's electrical row taken out of ``signoff/pending``.
``make handoff`` in that clone at 05:32 streamed both GDS files again from the
same final databases while the sign-off ran; against the earlier stream the
partition's file differs in 1,236 bytes of its 95 MB, which fits the dates in
each structure's header, and its size is the same.

The top's sign-off ran from 05:16 to 06:00:

    SIGNOFF PASS hbm_tag_ctrl: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

Electrical passed in every mode: the worst output slew at SS is now 0.3183 ns
at ``_26541_/Y`` (another INVx3 onto the same bus, 1.7 ps under the limit: not a
leftover for the ECO, and a thin margin). Setup +5.4 ps and hold +5.9 ps in
every mode, drop 1.42% (VDD) and 1.34% (VSS) against the top's 1.9% share, DRC
with no marker of the deck in its 273 windows, gatesim 24 of 24, mutants 29 of
30 (the statistics counter's bit 21 survives, as before) and 20 of 20 in
control, levels passed on the partition's PASS. ``runs/signoff.csv`` holds the
top's figures of this sign-off and the partition's of 03:23.

The project's own checks on these databases:

* ``scripts/flat_timing.py``: PASS in all six sessions (func, shift and bist at
  both corners, 0 unannotated nets): +5.4 ps setup at the slow corner, +2.5 ps
  hold at the fast one in func and bist, +5.0 ps hold in shift. Its table of
  mean clock arrivals left out 36,504 register clock pins in each shift session
  as having no finite arrival; the slacks do not rest on that table, and why
  those pins read so in shift mode was not looked into;
* ``scripts/handoff_readback.py``: every LEF, Liberty, SPEF and SDC of both
  levels reads back; it fails on the GDS of both levels, which holds the SRAM
  cells empty (4 instances in the partition, 18 at the top), since the kit
  ships no layout for them (``signoff/pending``, handoff_readback);
* ``scripts/ir_check.py``, ``scripts/four_state_reset.py``,
  ``scripts/bist_netlist.py`` and ``scripts/scan_shift.py`` were not run again
  on the rerun top, whose change from the run's top is three inverters' drive.

Weaknesses, and what was not run
--------------------------------

* The top's own clock balance at global routing (``flow/grt.tcl``) edits under
  placement estimates and then runs a second full global route in the same
  session, which left about 1,000 pins without routes in this run's log
  (EST-0026, up to the message limit), so its repair rounds read those nets
  on partial routes. The top met timing at every later stage of this run, but
  the balance should move to ``edit_on_routes`` as the partition's did; not
  changed.
* The make target's own partition sign-off failed on two stale pending rows;
  the PASS comes from a second ``signoff run`` on the same database after the
  rows were removed, not from the make target itself.
* The partition's ECO stamp covers ``flow/eco_electrical.tcl``, which changed
  after this run (a2a78bd). The partition's ECO found no leftover pin in any
  of its three rounds, so the new branch would not have acted; the stage was
  not run again to show it.
* ``scripts/handoff_readback.py`` and flat timing's shift sessions ran only on
  the rerun top's views and databases (above), not on those of the make target
  itself.
* The hit throughput at merge-buffer depths 16 and 32 and the Murphi models
  were not run again.
