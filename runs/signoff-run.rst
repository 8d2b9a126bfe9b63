Full run from an empty build folder
===================================

The machine that held the second pass's build folder was replaced, so the whole
flow ran again from an empty ``build/`` on this checkout: ``make -f flow/flow.mk
THREADS=10 partition-cts``, started at 10:09 (UTC, 2026-12-21) on commit
83b4762, and then ``make signoff RECORD=1`` from 10:38 on commit 433b0ac, which
found the partition's stages up to the clock tree current and went on from
there with 10 threads for the partition and 4 for the top's stages beside it.
The flow's scripts did not change during the run except ``flow/eco.tcl``
(commits 56e3502 and a3c43b0, written before the partition's ECO stage
started; see below). Every stage before the ECO gave
the same figures as the same stages of the second pass (commit 16b2446 for the
partition, 3a5bf51 for the top), to the picosecond, the cell and the micron of
wire: the stages repeat at a fixed thread count.

Stage wall times (``scripts/stage_times.py``), on 15 cores, with the two levels'
routing side by side and a clean-clone ``.ci/run`` (26 minutes) during the
partition's placement and global route:

=================  ==============  ==============
Stage              tag_partition   hbm_tag_ctrl
=================  ==============  ==============
synthesis          1.7 min         0.4 min
floorplan          0.5 min         0.3 min
power grid         1.2 min         3.7 min
placement          15.1 min        7.9 min
clock tree         10.3 min        5.1 min
global route       38.6 min        8.0 min
detailed route     82.4 min        124.5 min
=================  ==============  ==============

The top's stages up to routing read the partition's early views (from its
tree stage, 3.1 minutes to write); its synthesis started once they were there,
at 10:41.

Figures at each stage (slow corner, 5% OCV, 30 ps setup uncertainty; hold at the
fast corner):

=========================  ==========================  ==========================
Stage                      tag_partition               hbm_tag_ctrl
=========================  ==========================  ==========================
placement                  +1.6 ps, 53% utilization    +4.6 ps
clock tree                 +0.5 ps / +13.7 ps hold,    +0.3 ps / +12.6 ps hold,
                           2,619 hold cells, 282 leaf  2,874 hold cells, 19 leaf
                           nets split behind 1,306     nets split behind 64
                           buffers                     buffers
global route               +2.8 ps / -42.2 ps hold     +20.3 ps / +10.6 ps hold
                           after two repair rounds,    after two repair rounds,
                           no overflow, 58%            no overflow; clock pin
                           utilization; clock pin      slew 55.5 ps at worst
                           slew 89.8 ps at worst       (``u_partition0/clk``)
                           (an SRAM's read clock)
detailed route             0 violations after 8        0 violations after 8
                           iterations, 533,128 um,     iterations, 322,202 um,
                           23.2 GB peak                14.0 GB peak
=========================  ==========================  ==========================

The partition's ECO
-------------------

Extracted in the ECO stage, the routed partition read -40.6 ps setup, -53.8 ps
hold, 41 slew or capacitance violations and 4 clock nets with a register pin
over 55 ps, as in the second pass. The repair split those 4 nets behind
5 buffers and added 78 cells and resized 42 in all, and 263 nets lost their
wires. The first detailed routing stopped on the scan enable pin of the same
untouched dirty-array flop as in the second pass (``u_core.u_dirty.dirty[1147]``,
DRT-1231, no access point). The ECO (commit a3c43b0) then took the wires off
all 52,839 signal nets and routed the partition again on the global routes'
guides: 30,065 violations after the first pass, then 8,083, 7,056, 1,282, 639,
454, 317, 266, 191, 146, 76, 15, 10, 10, 3, 3, 1, 1, 1 and 0 (20 passes),
532,710 um of wire, from about 13:00 to 15:14 at 10 threads (25.8 GB peak),
against 8 passes and 82 minutes for the stage's first routing. The stage then failed on writing the
router's marker report (ODB-0269): the ECO passed ``detailed_route`` to ``tee``
as a braced script, which in that place reached the router with
``$report_dir`` unsubstituted. The clean routing was lost with the stage, which
writes no database on an error. An OpenROAD probe of the same ``tee`` call
inside ``catch`` showed the literal path; passed as a list, it is substituted
(commit 22cf9c6).

``make signoff`` then ran the failed ECO stage again twice at once, on the same
files: the partition's sign-off and the top's GDS both depend on the
partition's GDS. Both copies were stopped after half an hour, and ``make
signoff`` now leaves out a step whose inputs failed (commit 22cf9c6).

The top's ECO, tried on the early views
---------------------------------------

While the partition routed again, the top's ECO stage ran on a copy of the
top's routed database against the partition's early views, at 4 threads, to
see its reroute (the stage proper reads the final views). Extracted, the routed
top read -15.8 ps setup (from ``u_partition3`` into an error-log queue entry),
-0.3 ps hold, 40 slew or capacitance violations and one clock net over 55 ps
(the trunk's last net into ``u_partition0/clk``, which has one load, so it was
not split). Repair added 6 cells (5 hold buffers) and resized 2, and 21 nets
lost their wires. Incremental detailed routing found every pin's access point;
its first pass took 32 minutes and left 70 violations, and the second had 10
at 90% after another 30 minutes, when the copy was stopped to leave the cores
to the partition. The incremental routing of the top therefore costs about an
hour at 4 threads, though it reroutes 21 nets: its first pass searches the
whole die.

State at the end of this session
--------------------------------

``make signoff RECORD=1 PARTITION_THREADS=14`` was started again at 15:49 on
commit 22cf9c6, with the partition's stages up to routing and the top's up to
routing current; it reruns the partition's ECO from the start (about two hours
with the reroute), then the rest of ``make signoff``. It could not end inside
this session, so no level was signed off in this run and every item of
``signoff/pending`` stands. Not run in this session: the ECO stage of either
level to a database, the final stages, GDS, hand-off views, ``signoff run`` at
either level, and the project's own checks on final netlists.

``.ci/run`` on clean clones: of 433b0ac, passed in 26.2 minutes beside the
partition's placement and global route; of 1016078, passed in 29.8 minutes
beside the partition's second ECO run at 14 threads. The commit after 1016078
changes only this record.

The ECOs, final stages and sign-off, on the same build folder
--------------------------------------------------------------

The build folder survived into the next session, so the run went on from the
routed databases of both levels. ``make signoff RECORD=1 PARTITION_THREADS=14``
was started at 16:53 on commit 6f7406c (the ECO of 22cf9c6) and went straight
to the partition's ECO.

Preview runs on the routed top. Before the top's ECO, ``signoff run --only``
(each with its own ``--out``) read a copy of the top's routed database in place
of its final one, against the partition's early views, in a scratch checkout:

* ``structure`` and ``crossings`` passed; the pending rows of both were the
  only failures.
* ``electrical`` failed on slew: 23 to 38 pins over 0.32 ns, worst 0.45 ns at
  FF on the AHB reset synchronizer's set pin. All of them are the set and
  reset pins that one TIEHI cell drives: synthesis maps each constant to one
  tie cell a level (``hilomap -singleton``), and at the top that cell drives
  41 pins from x = 24 um to 202 um. ``repair_design`` leaves such a net alone.
  The ECO now gives every tie load its own copy of the tie cell
  (``repair_tie_fanout``, commit 88e5932); on the routed top the 45 copies
  legalized within 1.4 um, and on the routed partition the 134 copies (128 of
  them on the write-mask pins of two register files) within 4.5 um.
* ``clocks`` failed on port skew alone, in func and bist at SS: the core reset
  synchronizer's second flop is clocked 65 ps after the mean of the 233 port
  registers (limit 50 ps). Its only port path is the asynchronous reset from
  ``rst_n``, which the SDC bounds with ``set_max_delay -ignore_clock_latency``
  and no port budget, so the top's sign-off configuration lists the
  synchronizer's two flops under ``[[timing.offset]]`` with that reason
  (commit 66a86a7). Clock-pin slew passed.
* The top's power sources were regenerated from the current grid's M9 straps
  (commit 6da23f3); ``make flow-sources`` later wrote the same file from the
  final DEF.

Because ``flow/eco.tcl`` changed while the partition's ECO was running with the
earlier script, the orchestrating ``make signoff`` was stopped (its partition
sub-make left running) and the rest of its steps ran in the same order from a
script, with ``make -o`` holding the partition's ECO stamp and database, so
that the partition's ECO was not run a second time. The partition's databases
of this run therefore come from the ECO of 22cf9c6, without the tie-cell
copies, and the top's from the ECO of 88e5932. A clean rebuild of the
partition runs its ECO again with the copies.

The partition's ECO, at 14 threads, 16:53 to 19:09: extracted, the routed
partition read -40.6 ps setup and -53.8 ps hold again, the repair gave the same
78 added and 42 resized cells, and the first detailed routing stopped after
2.6 minutes of its first pass on the same pin without access point
(``u_core.u_dirty.dirty[1147]/SE``). The full reroute of 52,839 nets took the
same 20 passes to 0 violations and 532,710 um as in the session before. After
it, the stage's own extraction read -6.6 ps setup, -4.4 ps hold, no slew or
capacitance violation and 3 clock nets over 55 ps: the repair had been sized on
the old wires, and every wire moved. A reproduction of the repair and
legalization on a copy (1 thread, scratch folder) found no added, resized or
moved cell within 3 um across and four rows up or down of the failing flop, so the lost access
point is not an ECO cell's neighbourhood.

Partition final stage 1.0 min, GDS 3.0 min, timing views (three corners side by
side, one a session) 3.2 min.

The top's ECO, at 10 threads, 19:19 to 20:00, on the partition's final views:
extracted, the routed top read -99.7 ps setup (into ``u_partition3``'s
completion tag inputs; -15.8 ps on the early views), -0.3 ps hold, 40 slew or
capacitance violations and one clock net over 55 ps (the single-load net into
``u_partition0/clk``). The tie copies took 45 cells; ``repair_timing`` swapped
the threshold voltage of 102 cells (worst slack +5.4 ps as it saw it) and hold
repair added 3 buffers: 52 cells added, 2 removed, 102 resized, 265 nets
rerouted. Incremental detailed routing found every access point and ended with
0 violations after its first pass, 322,009 um; of its 31.8 minutes, the pass
itself took 14 seconds and the rest went to pin access and start-up. After it:
+5.1 ps setup, +5.0 ps hold, 4 slew or capacitance violations and the same
clock net. Final stage 0.9 min, GDS 1.5 min.

The partition's sign-off (``make signoff-partition RECORD=1 JOBS=5``, beside the
top's ECO), 19:19 to 20:03, verdict SIGNOFF FAIL: 24 checks passed, among them
drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants, crossings, structure,
routing, power, corners and sdc. ``clocks`` and ``electrical`` failed only on
their pending rows, now removed: nothing else failed under them. Open:

* ``slack``: setup -6.6 ps at SS on 5 of 24,483 endpoints in func and bist
  (``answer_index[5]`` into the completion update queue), hold -4.4 ps at FF
  on 1 endpoint in every mode (``u_core.u_dirty.write_set[4]`` into
  ``u_tracker.entry[145]``); the flow's extraction had read the same figures
  to 0.1 ps.
* ``ir``: 0.57% on VDD and 0.82% on VSS against 0.5%, with ideal supplies on
  the 28 M6 pin shapes of each rail, worst at ``wire9101`` (108.6 um, 93.2 um)
  and at ``u_core.u_verdict.vd_rsp_valid_q`` (113.6 um, 93.4 um).

Power 43.0 mW at the workload; figures in ``runs/signoff.csv``.

The top's sign-off (``make signoff-top RECORD=1 JOBS=7``, after
``make flow-sources``), 20:04 to 21:24, verdict SIGNOFF FAIL: 20 checks passed.
``slack``, ``clocks``, ``ir``, ``structure`` and ``crossings`` failed only on
their pending rows, now removed: setup +6.2 ps at SS and hold +5.3 ps at FF in
every mode, clock-pin slew 36.8 ps, port skew 28.8 ps with the two listed
synchronizer flops set apart, static drop 1.42% against 1.9% from the bumps'
390 feed points a rail. Power 196.9 mW with the partitions at the workload
(estimate: the SRAMs' power is the specification's figure); mutants 29 of 30
and 20 of 20 (bit 21 of a statistics counter survives, as before). Failed or
open:

* ``electrical``: slew over 0.32 ns at SS on 4 pins, worst 0.351 ns at
  ``place4992/A`` and 0.343 ns at ``wire10251/Y``; the ECO's stage had read the
  same 4 violations after its reroute, and it repairs once, before routing.
* ``drc``: 62 markers of M4.S.2 and 286 of M4.W.3, around (552 um, 136 to
  145 um), in the 273 of 1,365 windows that the deck sampled. That place is
  the pin edge of ``u_core.u_bank0.u_macro`` inside ``u_partition3`` (local
  x = 64.5 um, the macro's mirrored pin side). The fake SRAMs have no layout,
  and the partition's GDS held their cells empty; sign-off takes a black box
  as its LEF pins at the level that instantiates it, so the partition's own
  deck passed, but at the top the SRAMs lie inside the partition's GDS and
  the partition's M4 wires end on nothing. A change to ``flow/gds.py`` that
  kept each fake SRAM's LEF pins in its cell, on the pin layer and on the
  metal (commit 5738ba6), was reverted (63f7a76): see the re-checks below.
* ``gatesim``: all 24 runs failed from all ones, on the merge buffer's
  assertion (``rtl/partition/merge_buffer.sv``) in the partition's RTL, which
  stands for the partition in the top's simulation. With the partition's reset
  registered at its pin and distributed by region, the flops start at 1 from
  all ones, so the buffer sees a request and no free entry before the reset
  reaches it. The assertion now starts with the first reset it sees; the RTL
  has no other assertion. A gatesim-only run of the top on that RTL passed 24
  of 24, and the partition's design, bench and gatesim checks passed on it too.
  The partition's first pass had taken ``rst_n`` straight from its pin, which
  is why this did not show before.
* ``levels``: the partition's own run did not pass.

The project's own checks (``make own-checks``) on the final netlists and
databases:

* ``scripts/four_state_reset.py``: PASS, 31 control outputs known in 43,242
  samples after reset.
* ``scripts/ir_check.py`` at 1.25 times the workload's power (53.8 mW a
  partition, 246.2 mW in all): VDD 0.720% in the partition, 1.750% from the
  bumps to its pins, 2.472% in all; VSS 1.030%, 1.610%, 2.622%. It fails on the
  partition's 0.625% share on both rails; the top's share and the sums are
  within 2.375% and 3%.
* ``scripts/bist_netlist.py``: PASS, the four BIST runs on the final
  netlists as expected (clean, single fault, fail limit, every macro).
* ``scripts/scan_shift.py``: PASS, the partition's four chains of 2,994 to
  2,995 flops and the top's chains, a 64-bit signature through every chain.
* ``scripts/check_floorplan.py --routed``: PASS at both levels. The partition
  is at 57.7% of its core (plan 50% to 58%; the first pass's 61.0% is gone),
  SLVT 6.1% of its cells, 36.5% of the M6 tracks free of its wires and straps;
  the top at 5.1% SLVT and 33.9% of each partition's M6 tracks free.
  ``scripts/check_scan.py``: PASS at both levels.
* ``scripts/flat_timing.py``: FAIL. Setup -38.6 ps at the slow corner in func
  and bist, from the top's port ``pch2_cpl_mask[1]`` into ``u_partition1``'s
  port register ``pch0_cpl_mask_q[1]``, where the top's own sign-off, on the
  partition's views, read +6.2 ps; hold -4.4 ps at the fast corner, the
  partition's own miss. The boundary view and flat timing disagree by some
  45 ps on this input path, which the second pass had brought to agreement on
  its databases; not yet looked into on these.

``make own-checks`` was stopped once after the three checks above it had ended:
``flow/abstract.tcl`` had been edited meanwhile (the top's view fix below),
and make began to rebuild the partition's early views on that account, which
could have rebuilt the top from its synthesis. The early views it wrote were
byte-identical to the ones before, the floorplan and scan checks were then run
by hand, and ``scripts/bist_netlist.py`` and ``scripts/scan_shift.py`` ran to
their end outside make.

``make handoff`` first stopped on the top's timing views: with three clocks,
``flow/abstract.tcl`` wrote the view and then called ``return`` at the
script's top level, which OpenROAD refuses. It exits there now (commit
47bc6fd); run again with ``make -o`` holding the partition's ECO, it wrote the
hand-off views of both levels to ``build/handoff``, and the partition's views
came out byte-identical.

Re-checks of the fixes, each with its own ``--out`` in a scratch checkout,
reading the same databases:

* gatesim of the top on the merge buffer's new assertion: 24 of 24 passed;
  the partition's design, bench and gatesim: all passed.
* DRC of the partition's GDS re-streamed with every LEF pin of the SRAMs drawn
  on metal (``--only drc``, 45 of 225 windows): FAIL, 34 markers of M4.S.2 at
  the pin edge of ``u_core.u_quarantine_table.u_macro`` (111.3 um, 57.9 um),
  where the deck had passed on the empty cells. The pins drawn include the
  SRAMs' power pins, which sign-off's own treatment of a black box may leave
  out; the change was reverted, and drawing the signal pins alone is the next
  thing to try. The matching DRC run of the top was stopped unfinished.
* ``scripts/handoff_readback.py`` on ``build/handoff``: every LEF, Liberty,
  SPEF and SDC read back; it fails, as before, on the GDS of both levels,
  which hold the 18 SRAM cells empty.

What the next full run needs, from this one:

* The partition's ECO routed incrementally only until a pin lost its access
  point; the full reroute that followed then moved every wire the repair was
  sized on. A standalone ``pin_access`` on the routed partition (4 threads,
  scratch) gave every pin, the failing one included, a preferred access point,
  so the loss happens inside detailed routing, not in pin access on the routed
  wires. The ECO wants a second repair round on the rerouted database (or
  whenever extraction after routing still reads misses), which would also
  take the top's 4 slew pins.
* The top's incremental routing took 32 minutes at 10 threads, of which the
  routing pass itself was 14 seconds.
* The partition's drop share (0.57% / 0.82% against 0.5%) and the boundary
  path where flat timing reads 45 ps worse than the top's view.
* The merge buffer's assertion fix changes the partition's synthesized netlist
  (46,406 cells against 46,532 in this run, same 11,977 flops), so the next
  run's figures will not repeat this run's.
* The tie-cell copies of the ECO (88e5932) have not run at the partition.

``.ci/run`` on a clean clone of 5738ba6 (with the merge buffer's new assertion)
passed in 18.9 minutes, beside the DRC re-checks. Its partition, synthesized
from that RTL, placed at -13.2 ps worst slack (TNS -38.8 ps), against +1.6 ps
for the netlist of this run: the next full run starts from a different
netlist. The commits after 5738ba6 revert ``flow/gds.py``, which CI does not
run, and change documents and pictures only.
