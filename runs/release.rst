The release run
===============

This record covers the release run of both levels: one ``make signoff
RECORD=1`` on a clean clone of commit 814b5ba with an empty ``build/``, on this
machine (15 cores, 48 GB), followed by ``signoff run --release`` at both
levels on that build, and the hand-off views, the peak drop maps, the memory
BIST record and the layout pictures taken from it. Its figures are the ones
that the README's table and the integration notes give.

What changed since the clean make signoff
-----------------------------------------

The clean ``make signoff`` of ``make-signoff.rst`` built its flow on commit
46d1bdf and ran the top's ECO again on a2a78bd. The commits from 46d1bdf to
814b5ba change these files:

* ``flow/eco_electrical.tcl`` (a2a78bd): an output still over its slew limit
  gets the next drive strength of its kind. The partition's three ECO rounds
  leave no such pin, so its ECO came out as before; at the top it takes three
  INVx3 onto the partitions' request address pins to INVx4;
* ``scripts/flat_timing.tcl`` and ``scripts/flat_timing.py`` (8cc3470,
  814b5ba): in shift mode the test enable of each of the 732 clock gates is
  taken as 0 at the gate, so that the 36,504 registers behind them (9,126 in
  each partition) are timed; in shift mode ``test_mode`` holds the test enable
  at 1, and OpenSTA then passes no edge through an integrated clock gate. A
  session now fails on any register clock pin without an arrival, and the
  driver fails on a session's own FAIL lines, which it had dropped (seen on a
  copy of the script without the gate fix: ``FAIL shift/fast: 36504 register
  clock pins without a clock arrival``);
* ``signoff/pending``: the row for the statistics counter's surviving mutant
  at the top was taken out. Sign-off's mutants item passes its bar (29 of 30);
  the survivor stays listed as a weakness below;
* records and the README.

The commits after 814b5ba change no flow input: e74826e adds an operation trace
to the netlist BIST check (below), 3df5c12 lets ``scripts/layout_picture.py``
draw a GDS, and the rest are records and documents.

The run
-------

``make signoff RECORD=1`` ran from 06:37 to 10:16 (UTC, 2026-12-23) in
``/var/cache/danangor-tag/release`` with ``build/`` linked to an empty folder,
and ended with exit status 0. A first start on commit 48cc961 at 06:24 was
stopped during the partition's placement, to take in 814b5ba, and its folder
deleted; the run recorded here started from an empty folder. Nothing in the
clone changed while it ran.

Beside it, and not part of it, ran: a partition sign-off with ``--release`` on
the databases of the earlier clean run (06:31 to 07:07, 3 cores), to learn what
the release bars ask; the CI script on a clean clone of e74826e (07:43 to 07:57,
at the lowest priority); flat timing and BIST probes of one or two cores. They
slowed the partition's ECO (58.2 minutes against 44.2 in the earlier run) but
did not change its result: thread counts are pinned, and every output compared
below came out the same to the byte.

Stage wall times (``scripts/stage_times.py``), the partition at 10 threads, the
top at 4 up to routing (beside the partition) and at 10 for its ECO and final
stage:

=================  ==============  ==============
Stage              tag_partition   hbm_tag_ctrl
=================  ==============  ==============
synthesis          0.7 min         0.2 min
floorplan          0.2 min         0.2 min
power grid         0.5 min         2.2 min
placement          6.9 min         2.8 min
clock tree         7.0 min         2.4 min
global route       13.7 min        4.2 min
detailed route     34.6 min        52.6 min
ECO (3 rounds)     58.2 min        42.7 min
final              1.8 min         0.9 min
GDS                0.1 min         0.2 min
views              1.6 min         0.5 min
=================  ==============  ==============

The partition's early views (from its tree stage, for the top's stages up to
routing) took 1.8 minutes. The partition's sign-off ran from 08:42 to 09:00
beside the top's ECO; the top's sign-off from 09:26 to 10:05; the hand-off
views and the project's own checks then to 10:16.

Repeatability: the partition's netlists after synthesis, placement, the tree
stage and the final stage, and its final DEF, are the same to the byte as in
the clean run of ``make-signoff.rst`` (sha1 of ``8_final.def``
1b375dca6b72); so are the top's netlists after synthesis, placement and the
tree stage, and the top's final netlist and DEF are the same as those of the top's
ECO rerun in ``make-signoff.rst``. Every figure in both levels' sign-off
reports equals that of the sign-off runs recorded there (99 figures of the
partition, 119 of the top), and ``runs/signoff.csv`` came out unchanged.

The partition
-------------

Tree stage: 282 leaf nets split behind 1,288 buffers, 2,695 hold cells.
Global routing: one delay buffer in front of the register tree, 21 port
registers moved (the worst then +50.0 ps from the mean of 412.9 ps), 57%
utilization, no overflow, 11 register clock pins over 55 ps (worst 164.3 ps
at ``u_core.hist_state[134]``). Detailed routing: 0 violations. The ECO read
-31.2 ps setup, -3.2 ps hold, 33 slew or capacitance violations and 4 clock
nets over 55 ps before its first round, -0.6 ps / +0.8 ps after it, +5.5 ps /
+5.2 ps after the second and +5.6 ps / +5.2 ps after the third.

Sign-off (``make signoff-partition``, signoff 1.6d, 08:42 to 09:00)::

    SIGNOFF PASS tag_partition: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

=========================  ==============================================
Item                       Figure
=========================  ==============================================
setup, SS                  +5.6 ps in func and bist (+9.006 ns in shift)
hold, FF                   +5.2 ps in every mode
port register skew         0.0359 ns at SS from the mean of 0.4137 ns
clock pin slew, TT         42.4 ps (at most 60)
static drop                0.332% on each rail (share 0.5%)
power, workload, TT        43.05 mW (the SRAMs' power is the
                           specification's figure: an estimate)
placed cells               53,122, 57.4% utilization of 21,574 um2
synthesized cells          46,402, 11,977 registers
routed wire                524,003 um, 0 router violations
DRC                        0 markers beyond the stock rules in 45 of the
                           die's 225 windows (23,601 stock markers in 13
                           rules, not judged)
gatesim                    24 of 24 runs
mutants                    30 of 30, control 20 of 20
coverage                   100% of lines, 99.7% of branches
=========================  ==============================================

``lock`` is not applicable in the clone, which has no specification lock
beside it; ``signoff lock`` in the project's own checkout reads ``LOCK PASS``
(0 of 2 locked files missing or changed). ``record`` wrote the figures to
``runs/signoff.csv``, which came out the same as the committed file.

The top
-------

The top ran on the partition's early views (from its tree stage) up to
routing, and on its final views from the ECO on. Tree stage: 28 delay buffers
of 24.6 ps in front of the top's own registers, 20 leaf nets split behind 75
buffers, 3,016 hold cells. Global routing: the trunk reached the partition
pins at 415.6, 338.0, 323.6 and 404.3 ps, and 0, 3, 4 and 0 delay buffers of
25.1 ps went in front of them; the register chain was balanced to 15 buffers
(-11.3 ps from the partitions' mean); 74% utilization (the partitions count as
placed area), no overflow, 2 register clock pins over 55 ps (worst 67.7 ps at
``u_partition0/clk``). Its log holds 1,001 EST-0026 warnings (routes missing
after the second full global route, see the weaknesses). Detailed routing: 0
violations. The ECO read -32.2 ps setup, -8.7 ps hold and 41 slew or
capacitance violations before its first round, took three INVx3 onto the
partitions' request address pins to INVx4 (``_26397_``, ``_26538_``,
``_26406_``), and read +5.4 ps / +5.0 ps after the first round, +5.4 ps /
+5.8 ps after the second and third.

The top's final netlist and DEF are the same to the byte as those of the ECO
rerun in ``make-signoff.rst`` (sha1 of ``8_final.def`` 362576b25929), whose
sign-off passed.

Sign-off (``make signoff-top``, 09:26 to 10:05)::

    SIGNOFF PASS hbm_tag_ctrl: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

=========================  ==============================================
Item                       Figure
=========================  ==============================================
setup, SS                  +5.4 ps in every mode, into
                           ``u_error_log.bank_wdata_q[12]``
hold, FF                   +5.9 ps, ``part_req_write[1]`` into
                           ``u_partition1/req_write``
port register skew         ``clk`` 0.0356 ns at SS from the mean of
                           0.6933 ns (0 of 232 over 0.05 ns); ``hclk``
                           0.0042 ns; ``tck`` 0.0538 ns
clock pin slew, TT         35.5 ps (at most 60)
data slew, SS              0.3183 ns at ``_26541_/Y`` (at most 0.32), no
                           pin over
static drop                1.42% VDD at ``u_partition1``, 1.34% VSS at
                           ``u_partition3`` (share 1.9%), from the 390
                           feed points of each net
power, workload, TT        197.1 mW with the partitions (estimate)
placed cells               31,917 of the top's own, 73.5% utilization
                           with the partitions and SRAMs
synthesized cells          26,922, 5,941 registers
crossings                  1,130, each under a ``[[crossing]]`` entry
DRC                        0 markers beyond the stock rules in 273 of the
                           die's 1,365 windows
gatesim                    24 of 24 runs
mutants                    29 of 30 (bit 21 of a statistics counter
                           survives), control 20 of 20
coverage                   99.7% of lines, 99.5% of branches
levels                     the partition's sign-off passed
=========================  ==============================================

The project's own checks
------------------------

``make own-checks``, run by ``make signoff`` on the final databases (10:05 to
10:16, three at a time), all PASS:

* ``scripts/flat_timing.py`` (commit 814b5ba): both levels' netlists linked
  flat, each partition copy with the partition's SPEF, in every mode at both
  corners, 0 unannotated drivers, every register clocked (the 732 clock gates'
  test enables taken as 0 in shift mode)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS unannotated   time
      bist   fast        241.3        0.0        2.5        0.0           0   188s
      bist   slow          5.4        0.0       24.6        0.0           0   177s
      func   fast        241.3        0.0        2.5        0.0           0   180s
      func   slow          5.4        0.0       24.6        0.0           0   173s
      shift  fast       3836.2        0.0        2.5        0.0           0   185s
      shift  slow       3689.8        0.0       24.6        0.0           0   177s
      flat_timing: PASS, 6 sessions, every slack at least 0 ps

  Each partition's registers are clocked 28.8 to 43.3 ps after the top's at
  the slow corner (37.5 to 53.5 ps at the fast one), the same in every mode;
* ``scripts/ir_check.py`` at 1.25 times the workload's power (partition
  53.81 mW, top 246.41 mW, the SRAMs at their set power), fed from the 26 bumps
  of each net::

      rail  partition        top  top at pins        sum   (% of 0.7 V, 1.25 x power)
      VDD      0.410%     1.750%       1.752%     2.162%
      VSS      0.410%     1.590%       1.593%     2.003%

  against 0.625%, 2.375% and 3%; the worst partition pins are those of
  partition 1 (VDD, 1.75%);
* ``scripts/four_state_reset.py``: 31 control outputs known in 43,242 samples
  over 1,500 ``clk``, 600 ``hclk`` and 75 ``tck`` cycles after reset;
* ``scripts/bist_netlist.py`` (commit 814b5ba, without the operation trace):
  clean, single, limit and every-macro runs as expected;
* ``scripts/scan_shift.py``: a 64-bit signature through every chain of both
  levels (partition chains of 2,994, 2,994, 2,994 and 2,995 flops; top chains
  16 to 19 of 2,855, 2,855, 117 and 72);
* the floorplan and scan checks on the final databases: partition 57.4% of
  its core (plan 50 to 58%), SLVT 5.2% of cells and 4.7% at the top, M6 left
  to the top 35.6% of the tracks (35.9% free of partition wires after
  routing), channels of 11.664 um, every scan flop on a chain (11,977 in the
  partition, 5,899 in the top).

The release bars
----------------

``signoff run --release`` applies the release bars, under which an open item
fails. Both ran on the release clone's build with folders of their own
(``build/signoff-release/``), beside the make target's sign-off of the same
level: the partition from 09:10 to 09:31 (5 cores), the top from 09:26 to
10:04 (7 cores)::

    SIGNOFF PASS tag_partition: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS hbm_tag_ctrl: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

Both reports carry ``"release": true``. The record check, not applicable to a
run that writes the record, compared the 16 and 18 recorded figures with
``runs/signoff.csv`` and passed. ``signoff/pending``'s one row
(``handoff_readback``, the project's own) names no item of sign-off.

Hand-off views
--------------

``make signoff`` ended with ``make handoff``, which wrote both levels' views
from the final databases into ``build/handoff/``: GDS streamed by KLayout with
the platform's layer map, LEF (the partition's with its M6 stripes left free
for the top), Liberty views at SS, TT and FF written one corner a session from
an SDC without driving cells, the final netlist with scan, SPEF and SDC.
``make handoff-readback`` (``scripts/handoff_readback.py``) then read them back
in 22 sessions (10:26 to 10:29):

* every SPEF and SDC into ``sta`` with its netlist, at each corner and mode,
  without a warning about unannotated nets or unmatched objects; at the top,
  33,473 of 33,474 nets annotated, setup +5.4 ps and hold +5.6 ps at FF read
  with the partition's views (a sanity figure only);
* each LEF against its netlist: the partition 149.04 um square with 454 signal
  pins, the top 642.168 x 204.660 um with 1,159;
* each GDS in KLayout with the LEF-defined layers: the partition's top cell
  with 131,868 cells in its hierarchy and its top-level shapes on M1 to M6;
  the top's with 685,446 cells, the four partitions and 18 SRAMs;
* FAIL on the GDS of both levels: the SRAM cells are empty (4 instances of 2
  cells in the partition, 18 of 3 at the top), since the kit ships no layout
  for ``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``. This
  stays in ``signoff/pending``; the chip must merge the memories' layouts under
  the same cell names.

Memory BIST on the release netlists
-----------------------------------

``scripts/bist_netlist.py`` of commit e74826e ran on the release run's final
netlists (``build/flow/hbm_tag_ctrl/8_final.v`` and
``build/flow/tag_partition/8_final.v`` of the release clone, sha256
05578390f0ad and 15a562695150) at 09:41, in Icarus Verilog with the
Liberty cells' models and the SRAM models wrapped for stuck cells and the
operation trace. Firmware's sequence over AHB: the initialization, ``CTRL``
cleared, ``STATUS.IDLE``, then a write of ``BIST_CTRL`` and polls of
``BIST_STATUS`` until ``DONE``. Four runs, in two simulations::

    ok clean: BIST_STATUS 00000006 (count 0, first macro 0 address 0x00);
       March C- in order at every address: 10 macros of 256 entries with 2560
       operations each (0 to 91 more after them up to DONE), 8 macros of 128
       entries with 1280 operations each (0 to 91 more after them up to DONE)
       after 3020 cycles
    ok single: BIST_STATUS 35060202 (count 2, first macro 6 address 0x35) after 2180 cycles
    ok limit: BIST_STATUS 80110a02 (count 10, first macro 17 address 0x80) after 980 cycles
    ok every: BIST_STATUS 00001202 (count 18, first macro 0 address 0x00) after 740 cycles
    PASS bist_netlist: 4 runs as expected (clean, single, limit, every) (347 s)

* clean: all 18 macros pass. The trace counts, for each macro, the reads and
  writes at its pins from the start to ``DONE`` and holds each address's first
  ten to March C-'s order (write, read, write and so on, the written word
  alternating between the background and its inverse): every address of every
  macro has them, 10N operations in all, 2,560 for a 256-entry macro and 1,280
  for a 128-entry one, all macros side by side. The 91 operations after them
  are the initialization writes that follow the run, up to the poll that sees
  ``DONE``. The run takes 3,020 cycles from the AHB write to that poll;
* single: a stuck-at-1 cell at address 0x35, bit 40, of macro 6 (the poison
  table of partition 1) with a fail limit of 2 is reported as macro 6, first
  address 0x35, and the run stops at exactly 2 fails (the cell fails the r0
  reads of March C-'s elements 1 and 3);
* limit: macro 17 (the odd log SRAM) stuck at every address from 0x80 and macro
  9 at 0x81, with a limit of 5: first failure macro 17 at 0x80, as expected,
  but the count reads 10, since the operations already in flight when the
  count meets the limit still report (the specification's BIST section: up to
  eleven further operations have started). The check allows 5 to 14. A limit
  therefore stops the run after at least that many fails, not exactly that
  many, when fails come at consecutive addresses;
* every: one stuck cell at address 0 of every macro with a limit of 18: all 18
  fail bits come in the same cycle and the count stops at exactly 18.

A few lines of the clean run's log (``build/gate/bist_netlist/clean_every.log``)::

    march bist_netlist_tb.dut.u_error_log.u_log_bank_even.u_macro.trace.report run 0 depth 256 march 2560 further 0 addresses 256 first_bad -1 strange 0
    march bist_netlist_tb.dut.u_partition0.u_core.u_bank0.u_macro.trace.report run 0 depth 256 march 2560 further 91 addresses 256 first_bad -1 strange 0
    march bist_netlist_tb.dut.u_partition0.u_core.u_poison_table.u_macro.trace.report run 0 depth 128 march 1280 further 0 addresses 128 first_bad -1 strange 0
    march bist_netlist_tb.dut.u_partition3.u_core.u_quarantine_table.u_macro.trace.report run 0 depth 128 march 1280 further 91 addresses 128 first_bad -1 strange 0
    bist_netlist run 0 status 00000006 log_count 00000001 log 0000002000000100 cycles 3020

and of the fault runs (``single_limit.log``)::

    fault 0 armed at bist_netlist_tb.dut.u_partition1.u_core.u_poison_table.u_macro.fault.arm addresses 53 to 53 bit 40 stuck at 1 in run 0
    fault 1 armed at bist_netlist_tb.dut.u_error_log.u_log_bank_odd.u_macro.fault.arm addresses 128 to 255 bit 3 stuck at 1 in run 1
    fault 2 armed at bist_netlist_tb.dut.u_partition2.u_core.u_bank1.u_macro.fault.arm addresses 129 to 129 bit 100 stuck at 1 in run 1

The trace check was seen to fail: judged on the runs that their fail limits
stop early, it reports "18 macros without March C- at every address" (first
``u_log_bank_even``: 1,696 and 530 operations for 256 entries). While it was
written, Icarus Verilog 13 was found to call ``$isunknown`` of a concatenation
of two known zeros unknown, which the wrapper avoids.

``make signoff`` ran the check of commit 814b5ba, without the trace, on the same
netlists as one of its own checks (below).

Pictures
--------

The files below were replaced by later runs' (``fault-fix-run.rst``), drawn
the same way: the partition's picture and drop maps by the run of 87d48cf's,
the top's pictures and drop maps by the run of 7070e8b's.

* ``doc/images/hbm_tag_ctrl_final.png`` (1800 x 600) and the README's
  ``doc/images/hbm_tag_ctrl_small.png`` (900 x 300): the top's final GDS, the
  partitions' routed layout included, drawn by ``scripts/layout_picture.py``
  (commit f131b3b) with the M7 to M8 and M8 to M9 vias, M8, M9, the boundary
  and the die area left out, since the top's supply straps cover everything
  below them. The SRAM cells show their pins only: the kit has no layout for
  them;
* ``doc/images/tag_partition_final.png`` (1200 x 1200): the partition's final
  DEF with the kit's LEFs;
* ``doc/images/ir_125_partition_VDD.png``, ``ir_125_partition_VSS.png``,
  ``ir_125_top_VDD.png`` and ``ir_125_top_VSS.png``: the peak static drop maps
  of ``scripts/ir_check.py`` at 1.25 times the workload's power, written by the
  release run's own checks (``build/flatir/ir/``). The drops rest on the SRAMs'
  set power and are estimates.

Weaknesses, and what was not run
--------------------------------

* Thin margins: +5.6 ps setup and +5.2 ps hold in the partition, +5.4 ps and
  +5.9 ps at the top, +2.5 ps of hold in flat timing (where a partition's hold
  reads about 3 ps worse than alone), and the top's worst output slew 1.7 ps
  under its limit.
* The top's own clock balance at global routing edits under placement
  estimates and then runs a second full global route in the same session,
  which leaves about 1,000 pins without routes (1,001 EST-0026 warnings) for
  its repair rounds. The partition's balance edits inside incremental routes
  instead; the top's has not been changed.
* The top's Liberty views give ``clk`` clock tree path arcs near the arrival at
  the partition pins (297.0 to 366.5 ps at SS), not the top's registers' (mean
  0.693 ns); the integration notes say which figure to balance against. Why
  the timing model leaves the top's registers out was not settled.
* A BIST fail limit is met once that many fails are counted, but fails of
  operations already in flight still count (a limit of 5 ended at 10).
* Bit 21 of a statistics counter stuck at 0 survives the top's mutant runs: no
  bench run counts to 2^21 within sign-off's time for a run.
* The hand-off readback fails on the SRAM cells, empty in both GDS files.
* DRC ran on 45 of the partition's 225 windows and 273 of the top's 1,365, as
  sign-off samples them; the other windows were not checked. ASAP7 has no LVS
  deck, no antenna rules and no current-density rules. The SRAMs' timing is
  typical-only and derated, and their power a set figure: the figures that
  rest on them are estimates.
* The partition's ECO took 58.2 minutes against 44.2 in the earlier run,
  because other work ran beside it on the machine; the whole ``make signoff``
  took 3 hours 39 minutes, within the five hours that the closure plan allows.
