Closure run: partition grid, SRAM straps, ECO rounds and boundary timing
=========================================================================

The full run of ``runs/signoff-run.rst`` left four causes open: the partition's
drop share, the top's DRC markers at the SRAM edges inside the partitions, the
ECO's single repair round with its full reroute, and flat timing 45 ps harsher
than the top's sign-off on boundary inputs. Each was studied on copies of that
run's final databases (saved under the build cache before the flow overwrote
them), fixed in the flow, and the partition was then rebuilt from synthesis on
the current RTL (the merge buffer's assertion now waits for the first reset,
commit 3f137fe, which changes the synthesized netlist).

Partition drop
--------------

Sign-off read 0.57% on VDD and 0.82% on VSS against the 0.5% share, both peaks
just above the east table SRAM. The grid there (read from the final database):

* The first full row above each table has its VSS rail at 93.42 um. The core's
  M5 straps stop at the SRAM grid's 2 um halo (93.392 um) and, trimmed to their
  last via, began at 93.464 um, 35 nm above that rail. Over the table's width
  (13 um) the rail had no strap, and it was fed from the table's ends.
* The rows level with the halo end at the table's side halo (x = 109.19 um).
  The ring's M5 side there (x = 108.83 um) ends at the ring's M4 corner, which
  lies on the last of those rails (VDD at 93.15 um), so pdngen puts no via
  there; that rail was fed from one strap 5 um away.

Grid study on the full run's final partition (``scripts/pdn_study.tcl``,
sign-off's method and power, workload power, 3 threads):

==========================================  ===========  ===========
Grid                                        VDD          VSS
==========================================  ===========  ===========
as built (core straps 2.0 um, ring 1.5 um)  0.57%        0.82%
core straps 1.7 um, ring 1.5 um             0.57%        0.32%
core straps 1.7 um, ring 1.6 um             0.57%        0.30%
core straps 2.0 um, ring 1.6 um             0.57%        0.82%
core straps 1.7 um, ring 1.65 or 1.7 um     0.57%        0.82%
ring 1.55 um, M2 to M4 connects added       0.57%        0.30%
separate table grid, ring spaced 0.15 um    1.49%        0.82%
==========================================  ===========  ===========

With the ring's M4 sides at 1.65 um or more, pdngen dropped the VSS strap's via
onto the first full row's rail (its pad came within 49 nm of the ring), and no
ring offset let the ring's M5 side reach the corner rail: a pad 17 to 67 nm from
the ring's M4 corner or a parallel M4 side was always left out, and a parallel
M4 overlap makes no via. The flow therefore takes the core straps to 1.7 um and
the ring to 1.6 um (commit 1e6fbcc), and cuts the rows level with a table's
halo over the 6 um channel between the table's halo and its bank's, so that no
such rail is left (commits 1e6fbcc and 973bd25). A placement blockage there was
tried first: the taps already in those rows then lay outside any row
(check_placement, 77 cells), and a cut one strap pitch wide left a 0.54 um row
sliver at the bank's halo whose rails the grid could not reach (PDN-0179).

The study could not place the design again, so the cut rows' effect on VDD is
known only from the run below.

SRAM edges in the top's DRC
---------------------------

The top's DRC found 62 M4.S.2 and 286 M4.W.3 markers at a bank's edge inside a
partition. They do not come from the SRAM cells: the SRAM grid's last 0.6 um M5
strap pair over each bank (offset 0.5 um, pitch 5.4 um) crossed the bank's east
edge at 16.72 um, and its vias landed on the SRAM's M4 supply stripes, which end
48 nm inside the edge. The M4 left under each via was 0.272 x 0.096 um, too short
for its wide ends (M4.W.3), and at the mirrored bank's pin edge it stood 36 nm
from the signal wires that end at the pin centres (M4.S.2, 40 nm). Sign-off
treats an SRAM as a black box only at the level that places it, draws its LEF
pins there and drops markers inside its pin area, so the partition's own deck
passed. On a 3 x 20 um clip of the failing place (the kit's deck, outside
sign-off):

==========================================  ======  ======
SRAM cell content in the partition's GDS    M4.S.2  M4.W.3
==========================================  ======  ======
empty (as signed off)                       16      52
signal pins only                            16      52
every LEF pin (the reverted 5738ba6)        34      0
supply pins only                            34      0
empty, without the edge strap's vias        0       0
==========================================  ======  ======

A partition DRC run of sign-off on a GDS with signal pins drawn failed (8 M4.S.2,
72 M4.W.3, 45 of 225 windows, 28 minutes at 2 jobs), since the SRAMs were then no
longer black boxes. The strap offset is now 1.2 um (commit 39b5de2): no strap
over an SRAM crosses its edge (checked on the new grid), and the SRAM cells in
the GDS stay empty. A full DRC run of the top at 2 jobs would take about three
hours and was not run.

Flat timing and the views
-------------------------

The top's SDC counts each port budget from the register nearest the mean clock
arrival. The top's sign-off, with the partitions as views, averages the top's
5,714 registers (642.9 ps, reference at 683.5 ps late); flat timing averaged all
53,622, and the partitions, whose registers are clocked 34 to 53 ps later than
the top's, moved the reference to 728.6 ps. Everything else on the path agreed:
the view's setup arc (-51.2 ps) and the flat path's pin-to-register figure
(-52.2 ps), the required time at the partition pin (1343.6 against 1343.7 ps),
the drive and the parasitics (no unannotated net). ``scripts/flat_timing.tcl``
now holds the clock off the partitions while the SDC is read (commit ecb731d),
and reports each partition's mean register arrival against the top's. On the
full run's databases, func and bist at the slow corner:

=======================================  ==============  ============
                                         Before          After
=======================================  ==============  ============
``pch2_cpl_mask[1]`` path, flat / views  -38.6 / +6.6    +6.6 / +6.6
20 worst boundary inputs, views - flat   +45.2 to +45.8  0.0 to +0.7
20 worst boundary outputs, views - flat  -45.6 to +2.1   -0.5 to +2.1
boundary pins more than 5 ps apart       163 of 167      0
=======================================  ==============  ============

Not run on those databases: the fast corner and shift mode. Two differences
remain unexplained: 243 pins with more than 428 ps of flat slack read 60 to
85 ps harsher with the views, and the boundary outputs' hold differs by about
17 ps. The partitions' registers are clocked after the top's because the top's
tree was balanced against the early views and its register chain can only be
cut back, not lengthened; balancing them would take about 41 ps from the
``pch*_cpl_*`` inputs.

The ECO's detailed routing
--------------------------

The partition's ECO route stopped on DRT-1231 at ``u_core.u_dirty.dirty[1147]``'s
scan enable pin in every attempt. A plain ``detailed_route`` on the unchanged
routed database, without any repair, stops the same way (24 minutes at 3
threads), so the repair is not the cause. The scan enable net's wire ends in a
3 nm M2 stub on a gcell line (x = 135.660 um, 238 gcells) over the pin, while all
31 of the pin's access points lie west of it (x = 134.685 to 135.657 um). On a
database with routing the router's first passes run incrementally, and each
worker takes in the pins that a cut wire end inside its box touches, keeping only
the access points inside the box (``FlexDR_init``). The routed partition held
seven nets with such a stub, among them the tracker flop's D that stopped an
earlier attempt. The ECO now takes the wires off those nets before routing
(commit f13e14a). On the saved pre-route database of the reproduction (212 cells
added, 42 resized, 397 nets to route), routing then passed the stop with no
DRT-1231; it had 7,068 violations at 60% of its first pass when that trial was
stopped at its 40-minute limit, so convergence was not shown there.

The ECO also repeats its repair, up to three rounds, on the parasitics extracted
after each routing while any miss remains (commit 1e6fbcc).

The rebuild
-----------

The partition ran from synthesis on commit 973bd25's floorplan and 39b5de2's
grid (``make THREADS=8 build/flow/tag_partition/7_route.odb``, from 22:42 UTC on
2026-12-21), and the top, from its synthesis on the partition's early views,
beside it at 5 threads once the partition's clock tree was built. The ECO
(commit f13e14a) then ran at 10 threads. Two earlier starts of the partition were
stopped: one failed its placement check on the blockage described above, and one
was stopped in its clock tree stage when the SRAM strap fault came to light.

=========================  ===========================  ==========================
Stage                      tag_partition                hbm_tag_ctrl
=========================  ===========================  ==========================
placement                  -6.5 ps (ideal clocks),      +0.3 ps, 6.2 min
                           53.5% of the core, 12.9 min
clock tree                 -0.4 ps / +11.8 ps hold,     +7.1 ps / +9.9 ps hold,
                           2,668 hold cells, 281 leaf   2,942 hold cells, 4.2 min
                           nets split behind 1,286
                           buffers, 9.5 min
global route               +14.7 ps / -1.5 ps hold,     +20.7 ps / +10.2 ps hold,
                           no overflow, 57%; clock pin  no overflow; clock pin
                           slew 79.1 ps at worst (an    slew 63.8 ps at
                           SRAM's read clock), 27.2     ``u_partition0/clk``,
                           min                          7.3 min
detailed route             0 violations after 8         0 violations after 7
                           passes (27,244 after the     passes, 331,323 um,
                           first), 526,024 um, 22.2 GB  14.1 GB peak, 94.6 min
                           peak, 99.1 min at 8 threads  at 5 threads
=========================  ===========================  ==========================

The first full run, for comparison: placement +1.6 ps, global route +2.8 ps /
-42.2 ps hold, routing 82.4 minutes at 10 threads.

The partition's ECO
-------------------

Extracted, the routed partition read -36.2 ps setup and -10.0 ps hold, with one
slew or capacitance violation and 3 clock nets over 55 ps (the first full run:
-40.6 ps and -53.8 ps). The first repair round split 3 leaf nets behind 2
buffers, added 148 cells, removed 2 and resized 78, and 376 nets lost their
wires; the stub check found 8 more nets (net9069, net9080, net8922, net8907,
net8882, net8871, net11993, net14169). Incremental detailed routing then ran
without DRT-1231 and converged in 5 passes (3,864, 286, 149, 2 and 0
violations) in 29 minutes at 10 threads, 25.9 GB peak, against 2 hours 15
minutes for the full reroute of the first full run. Extracted again, the
partition read -17.8 ps setup, -5.5 ps hold, 1 slew violation and 2 clock nets
over 55 ps: the reroute cost about 20 ps against the repair's 5 ps margin.

The second round, in the same OpenROAD session, replaced all 134 tie cells once
more (``repair_tie_fanout`` rebuilds every tie cell of a master it is given),
added 2 cells and resized 20, and then crashed in ``global_route
-end_incremental`` (signal 11) at 02:51. Make deleted the stage's database, so
the first round's result was lost. Each round now runs in a session of its own
on a work database, which becomes ``7_eco.odb`` only when the rounds end, and
tie cells with one load are left alone (commit 09b60a3). The stage was started
again on the same routed database at 03:20. Its first round gave the same
figures to the picosecond (-17.8 ps, -5.5 ps). The second round, in a session of
its own, read them back from the work database and its parasitics, added 2 cells
and resized 20 with no tie cell touched (59 nets to route, and 2 stub nets), and
passed ``global_route -end_incremental``. Its detailed routing was still running
at 04:21, when that session ended and stopped it.

``.ci/run`` on a clean clone of e8a82af, which holds every flow change of this
record, passed in 27.1 minutes beside the partition's ECO at 10 threads. Its
partition placement is byte-identical to this run's (-6.5 ps).

The ECO, run to the end
-----------------------

The next session read the first round's work database before starting the ECO
again. Two causes held the repair back:

* Of the round's 92 resized cells, 64 had only changed threshold-voltage
  flavour. The kit's flavours of a cell differ only in the implant layer of
  their obstructions, so their pins and wires stay where they were, but the ECO
  took every master change for a changed net and routed those nets again. A
  swap now keeps its nets' wires, and a round of swaps alone keeps the
  extracted parasitics exact (commit 81e62b6).
* ``repair_timing -hold`` left ``u_tracker.entry[1297]/SI`` (fed from
  ``scan_in[0]`` through its input buffer and two wire buffers) at -5.5 ps in
  both rounds with 94 ps of setup slack (RSZ-0064). ``flow/eco_hold.tcl`` puts
  delay cells in front of such a pin while its setup slack allows; a probe on
  the round's database took it from -5.5 to +7.2 ps with two ``HB1xp67``.

The stage ran again from the routed database at 05:05 on 81e62b6, at 14
threads:

=====  =========================  ====================================  ==============  ======================
Round  Before (setup / hold)      Repair                                Routing         After (setup / hold)
=====  =========================  ====================================  ==============  ======================
1      -36.2 / -10.0 ps           150 cells added (134 tie copies),     5 passes,       -14.4 / +6.7 ps
                                  2 removed, 24 resized, 54 flavour     27.3 min
                                  swaps; 232 nets and 8 stub nets
2      -14.4 / +6.7 ps            1 added, 4 resized, 15 swaps;         4 passes,       -12.9 / +6.8 ps
                                  15 nets                               27.7 min
3      -12.9 / +6.8 ps            1 resized, 2 swaps; 4 nets            4 passes,       +5.2 / +6.8 ps
                                                                        23.7 min
=====  =========================  ====================================  ==============  ======================

Every round's routing ended with 0 violations and no DRT-1231. Its first pass
visits the whole partition however few nets lost their wires (12 minutes at 14
threads with 4 nets), so a round costs about 35 minutes with its extraction
and start-up. The figures after each round are read in a session of its own
from the work database; the same session's reading after the routing gave hold
1.1 ps lower in round 1.

The second round's loss has a cause of its own. ``repair_design`` found the
27-load net ``net6955`` at 289.7 ps of slew against its 10% margin and put a
buffer (``load_slew14606``) on it. The estimate source was unset, so the nets
it changed had no parasitics (EST-0027, wire load models, which the kit does
not have): the buffer looked free, the repair read +5.2 ps, and once routed the
path through it read -12.9 ps with 116 ps from the buffer through its 15 loads'
wire to ``place6958``. The third round repaired on exact parasitics and its
only changes were sizes and swaps, so its +5.2 ps held through the routing.
Commit 7ad3b91 estimates the changed nets from placement (Steiner trees on the
layers' RC) in both repairs; with the routed source instead, ``repair_design``
stopped on RSZ-0074 (a global route that reached 1 of its net's 2 pins) in a
probe of the second round's database.

Before the third round ended, commit 7ad3b91 changed ``flow/eco.tcl`` under the
running session. OpenROAD reads its script as it goes, so the round's closing
reports failed on a Tcl error (line 383) after the work database and the
stage's marker had been written; the recipe's last step, renaming the work
database to ``7_eco.odb``, was done by hand. The partition's ECO therefore
comes from 81e62b6's ``flow/eco.tcl`` (later stages held with ``make -o``), and
``flow/eco.tcl`` was not changed again while a stage ran.

The final stage read +5.1 ps setup and +6.8 ps hold. Its fast timing view then
stopped on an output with a second load axis: ``write_timing_model`` takes an
output's axis from its driver, and the ECO had sized ``scan_out[0]``'s driver
up. The views now take each output's shortest paths at its own axis (commit
10b8302), and write a table's own axes where it has them (66d4da3); before
that, ``scan_out[0]``'s tables in the slow and typical views had been written
under the template's axis, at half their loads.

The partition's sign-off of this database (``make signoff-partition RECORD=1``,
5 jobs) renewed the partition's rows of ``runs/signoff.csv`` (setup +5.1 ps,
hold +6.8 ps, 526,412 um of wire). While it ran, its items lock, design, size,
structure, grid, equiv, lvs, crossings, placement, bench, power, macros and
coverage had passed and ir had failed; the machine was then replaced, with the
build folder and the run's log, before its verdict and its remaining items
(slack, electrical, clocks, drc, gatesim, mutants and the rest) were read. The
top's ECO on these views and the top's sign-off were lost the same way. Both
levels are built again from a clean checkout in the next run.

Rebuilt from a clean checkout on the new machine
------------------------------------------------

``make signoff RECORD=1`` (partition at 10 threads, the top's routing beside it
at 4) ran on a clean clone of commit 099c6cf with an empty build folder, from
11:25 on 2026-12-22. Stage wall times, from ``scripts/stage_times.py``:

==============  =============  ============
Stage           tag_partition  hbm_tag_ctrl
==============  =============  ============
synthesis       0.6 min        0.2 min
floorplan       0.2 min        0.1 min
power grid      0.6 min        2.0 min
placement       7.1 min        2.7 min
clock tree      5.8 min        2.1 min
global route    12.9 min       3.1 min
detailed route  33.6 min       44.3 min
==============  =============  ============

This machine routed the partition in a third of the time of the earlier one
(33.6 against 99.1 minutes). The results repeat the earlier closure run's at the
same thread counts: the partition at global route +14.7 ps / -1.5 ps hold, 57%,
worst register clock pin slew 79.1 ps at ``u_core.u_poison_table.u_macro/rclk``;
routed with 0 violations, 526,024 um, 22.7 GB peak; the top at global route
+20.7 ps / +10.2 ps hold, routed with 0 violations. Extracted before the ECO,
the partition read -36.2 ps setup and -10.0 ps hold, 3 slew or capacitance
violations and 3 clock nets over 55 ps, the same as before.

The ECO of commit 7ad3b91 (changed nets estimated from placement) then failed.
Its first round repaired to a predicted +5.0 ps with 46 resizes (16 up, 30
threshold-voltage swaps), 2 buffers for slew and one delay cell, and read -36.9
ps setup and +6.9 ps hold once routed and extracted: with the placement source
set, every net that a resized cell drives or loads is estimated by Steiner
trees instead of its extracted parasitics, which is optimistic, so the repair
chose sizes against wires that were not there. Its second round stopped inside
``repair_timing`` on GRT-0703 (no routing segment at a pin position), at 12:46,
and the run ended there (the top's ECO, both final stages, the views and both
sign-off runs did not run). 81e62b6's ECO, without the placement source, had
read -14.4 ps after its first round on the same routed database. Commit 2778312
reverts 7ad3b91, and the ECO stage was started again on the same routed
database at 10 threads.

With the revert, the first round read -14.4 ps setup and +5.6 ps hold after its
routing, as 81e62b6's first round had (-14.4 ps, +6.7 ps).

``.ci/run`` on a clean clone of 099c6cf (empty ``HOME``, its own build folder)
passed in 11.6 minutes, beside the flow's synthesis and placement. Commit
2778312 changes only ``flow/eco.tcl``, which that run does not use.
The second round read -12.9 ps / +6.8 ps and the third +5.2 ps / +6.8 ps, with 1
slew or capacitance violation and 2 clock nets over 55 ps left, as in the
earlier run of 81e62b6's ECO: the three rounds took 58.7 minutes at 10 threads
(15:29 to 16:28). The final stage (1.6 min), the GDS (0.1 min) and the
partition's views (2.1 min, one corner per session) followed; the partition's
sign-off (6 jobs) and the top's ECO (8 threads) were then started side by side
at 16:32.

The partition's sign-off on that database (``make signoff-partition RECORD=1``,
6 jobs, 16:32 to about 16:55) gave SIGNOFF FAIL with 23 items passed. Slack and
ir failed only on their pending rows, which nothing fails under any more: setup
+5.1 ps and hold +26.9 ps at SS in func, hold +6.8 ps at FF, and a static drop of
0.33% (2.32 mV) against the 0.5% share, on the grid of the closure run's fixes.
Two items failed on the design: electrical, 1 pin over the 0.32 ns slew limit in
every mode (``place7491/A``, 0.4031 ns at SS), the one slew violation that the
ECO's rounds left; and clocks, port register skew 0.12675 ns at SS against 0.05
ns (``u_tracker.entry[1297]`` at 0.5444 ns against a mean of 0.4176 ns, 41 of
449 port registers over at SS). drc, gatesim, mutants, equiv, lvs, crossings,
power, routing and the rest passed. Their causes were not read before this
record; both stand in the pending list. The top's ECO was still in its first
round (-74.1 ps setup, -2.1 ps hold, 41 slew or capacitance violations before
it) when this record was written, and the top's sign-off was not run.

The top's ECO, on the partition's new views, was stopped in its second round at
17:06 so that no run outlived the session. Its first round read +6.0 ps setup
and +7.8 ps hold after its routing, with 4 slew or capacitance violations and 1
clock net over 55 ps, in the round's own session; the second round's session,
reading the same work database afresh, began at -199.1 ps setup and 6 slew or
capacitance violations. That 205 ps gap between two readings of one database
is not explained yet: the next step is to compare the worst path of both
readings (its parasitics and the partition view's arcs) before any further
top ECO run.

Port registers, clock gates and the ECO's reading
-------------------------------------------------

The machine was replaced again before the next run, and its build folder was
empty. The partition was built again from synthesis on this machine, and the
causes of the two items that its last sign-off failed were read on its tree
stage's database before routing.

Port register clock skew. Sign-off holds each register on a port path within
50 ps of the mean clock arrival at every corner, reading each arrival midway
between its early and late latency. A probe that lists the partition's port
registers through the netlist (448, against sign-off's 449) read them on the
tree stage's database of the unchanged flow: those behind the leaf split's
buffers (``clkleaf_*``, one stage more than the rest of their leaf) came about
45 ps later than the rest, and the worst was ``u_tracker.entry[1297]``, the head
of scan chain 0, which the clock-tree order of the chains makes the latest scan
flop of the partition. ``flow/port_balance.tcl`` (commits 1227c3a, 425cc7d) now
runs in the tree stage: each port register more than 20 ps from the mean is hung
on a leaf of the same clock source (the clock port, or the same clock gate)
within 20 um whose arrival lies within 10 ps of the mean, leaving out nets that
clock an SRAM (one register hung beside the poison table's clock pin read 114 ps
of clock slew at global route), or else on a buffer of its own fed from its
leaf's input; a chain end more than 20 ps from the mean trades places with the
nearest flop within 10 ps of it. A first version measured late arrivals only,
about 20 ps later than sign-off's midpoint at the mean, and moved registers that
needed no move; it was replaced before routing. The ECO keeps port registers
out of its leaf splits and, in each round, moves a port register more than 35 ps
off to a nearby leaf near the mean on the extracted parasitics (22552cb).

Clock gates. The next global route read -59.8 ps, and then -64.4 ps once the
port moves kept clear of the SRAM nets, on paths launched from the row writer's
gated trees. The history gate stood east of a bank SRAM, 23 um from its tree's
root buffer and from the leaf that clocks it, both west of it; global routing
read the gate's output at 28 fF and 0.45 ns of slew, and its registers' late
arrival was about 300 ps after the rest. The tree stage now moves each clock
gate more than 8 um from its tree's root beside the root, right after the tree
and again at the end of the stage, where legalization had pushed that root out of
the channel between the two banks (88a4358). Global routing also repairs a
third round while a miss remains.

The slew pin. The one pin that the last ECO left over the slew limit
(``place7491/A``) sat on a data net that ``repair_design`` did not see over
its limit: it repairs on its own wire estimates, while the ECO reads the
extracted parasitics. Each cell input still over its slew limit on the
extracted parasitics now gets a buffer halfway from its driver
(``flow/eco_electrical.tcl``); the probe of the handler on the placed database
with a 150 ps limit set found and buffered three such pins.

The top's reading gap. The port budgets count from the register whose clock
arrival lies nearest the mean when the constraints are read, and the ECO read
its constraints before any parasitics. Both readings of the top's work
database had chosen their reference register that way, on the database before
and after the first round's repair, which fits the 205 ps gap; this was not
confirmed on those databases, which were gone with the machine. The ECO now
reads the extracted parasitics first and the constraints after them, as
sign-off reads them.

The partition rebuilt on these fixes (commit 88a4358 to routing, this machine,
10 threads; the top to routing beside it at 4 threads on the early views):

==============  =============  ============
Stage           tag_partition  hbm_tag_ctrl
==============  =============  ============
placement       6.0 min        2.6 min
clock tree      6.4 min        2.8 min
global route    18.7 min       4.9 min
detailed route  34 min         47 min
==============  =============  ============

The tree stage moved one clock gate beside its root at each of its two checks
(the verdict's, 8.6 um, and the history gate, 23.2 um, which legalization had
separated from its root again), and left every clock gate within 8 um of its
root. Of the 52 port registers more than 20 ps from the mean, it moved 30 to
other leaves and hung 21 of the rest on 9 buffers of their own; it traded seven
chain ends, and its report read the port registers from -17.5 to +42.8 ps of the
mean at the slow corner. Global routing needed its
third round: -79.6 ps after the second, +20.0 ps setup and +10.0 ps hold after
the third, 58% utilization, with 16 register clock pins over 55 ps (worst
138.5 ps at ``u_core.u_lookup.wr_state[181]``). Detailed routing left 0
violations (526,188 um); the top routed with 0 violations too (+12.3 ps and
+6.7 ps at its global route).

The ECO on that database (commit 22552cb) read -35.2 ps setup, -5.2 ps hold and
2 slew violations before its first round. The two slew pins were clock pins this
time, the inputs of two branch buffers of the tracker's entry 61 gated tree,
31.7 um from their root (334.2 and 314.9 ps against 320), which the new
handler buffered; no slew or capacitance violation was left after the round.
Its first round read +0.7 ps setup and -16.7 ps hold, its second +5.8 ps and
-7.4 ps.

The port registers did not follow the tree stage's reading once routed. On
the extracted parasitics the mean rose from 376.9 to 413.5 ps, while most port
registers, on the ungated register tree, stayed where they were and read -42 to
-47 ps; 181 were more than 35 ps off before the first round. The ECO's moves
then made it worse: both rounds hung registers on leaves that the round had just
split, which had no extracted parasitics yet and read near the mean, and
routed they read +36 to +68 ps, seven of them about +120 ps. Commit 6bc0cf3
leaves such leaves out. The second round's session then ended on an error after
writing its work database: flow/eco.tcl had been edited while that session was
running it, and the error named line 502 of a file that had 501 lines when the
session started, which fits OpenROAD reading a script as it runs it. The third round was
started by hand on the second round's database, on commit 6bc0cf3's ECO; it
found no leaf within 10 ps of the mean in reach for any of the 82 port registers
more than 40 ps off (the worst +121.6 ps at ``ddr_wbc_addr_q[27]``), and moved
none. This database is therefore not a rebuild of any one commit: rounds 1 and
2 ran 22552cb's ECO, round 3 6bc0cf3's.

What this shows for the next run: the register tree is balanced against the
gated trees on placement estimates (``trim_register_chain`` in the tree stage),
and routing adds about 40 ps more to the gated trees than to the register tree,
so that the port registers, nearly all on the register tree, end about 45 ps
before the mean. Balancing the register tree on global-route parasitics, as the
top already does, and treating the gated trees' long branch nets (the entry 61
tree's 31.7 um nets) at the tree stage, are the next steps; moving single
registers in the ECO does not reach a mean that moves by 37 ps.

The third round read -4.1 ps setup and -6.3 ps hold after its routing, with no
slew or capacitance violation; the final stage, the GDS and the partition's
views followed on the make targets, and ``signoff run signoff/tag_partition.toml
-j 8`` (not recorded into ``runs/signoff.csv``, since the database is not one
commit's rebuild) ran from 22:35 to 22:50: SIGNOFF FAIL, 26 items passed, among
them drc, lvs, equiv, gatesim (24 of 24), mutants, ir, power, routing and
crossings. Electrical now passes in every mode: the row for its one slew pin
failed only as a pending row with nothing under it, and was removed. Slack
failed on -4.1 ps setup (1 endpoint, into ``pch0_cmd_addr[24]``, a port
register the ECO moved) and -6.3 ps hold at FF (12 endpoints). Clocks stayed
open: port register skew 0.13252 ns at SS (``ddr_wbc_addr_q[3]`` at 0.5462 ns
against a mean of 0.4136 ns, 40 of 448 over), 0.0844 ns at TT and 0.0573 ns at
FF, and clock pin slew 61.0 ps at TT on 8 pins (``ddr_wbc_addr_q[4]``), both
from the ECO's moves. ``signoff/pending`` holds both with these figures. The
top's ECO, final stage and sign-off did not run on this build.
