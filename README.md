# Danangor-TAG

Danangor-TAG is the tag controller of one HBM3 memory-side cache subsystem of
a server processor. It looks up every fabric request in an on-die tag store,
decides hit or miss, and sends commands to two HBM pseudo-channel controllers
per partition and to a DDR5 writeback queue. An uncorrectable tag or data
error poisons the line instead of stopping the machine: the poison flag and
its 8-bit chunk mask travel with the line, and the set is quarantined until
firmware clears it. The block is built in ASAP7 at 1.0 GHz as four hardened
partitions (`tag_partition`) under a top (`hbm_tag_ctrl`) with 18 SRAM
macros.

![The routed block, M7 to M9 straps left out](doc/images/hbm_tag_ctrl_small.png)

The picture is the final GDS of the whole block from the run of 7070e8b,
642 by 205 um, with the top's M8 and M9 supply straps left out: the four partitions along
the north edge, each with its two tag banks and two tables, and the top's own
logic and the two log SRAMs in the south strip. Larger pictures of each level
and the static drop maps are in `doc/images/`.

## Status: release 1.0 signed off; after the fixes, both levels signed off again

Release 1.0 (commit 814b5ba) was signed off at both levels. The release run
(`runs/release.rst`) was one `make signoff RECORD=1` on a clean clone of it,
from 06:37 to 10:16 UTC on 2026-12-23: **SIGNOFF PASS** for `tag_partition`
(27 items) and for `hbm_tag_ctrl` (28 items), and `signoff run --release`
gave **SIGNOFF PASS** under the release bars at both levels.

Since then two RTL faults of the partition were mended and the shift mode's
constraints changed (`runs/fault-fix-run.rst`): the writeback tracker frees
the oldest writeback of a line on each report, which removes a hang of a
pseudo-channel; `INVAL_WAY` keeps a dirty way whose tag is uncorrectable, so
its line is never returned unflagged from DDR5's older copy; and in shift mode
both SDCs hold the clock gates' test enables at 0, so the registers behind the
gates are timed. Each fix has a bench test that fails on the release RTL and
passes now. The flow's ECO stage also moves late port registers onto clock
leaves near the mean, at both levels.

Both levels were laid out on the fixed RTL and signed off by one `make
signoff RECORD=1` of commit 7070e8b (`runs/fault-fix-run.rst`, "The run of
7070e8b"; 2026-12-25 05:27 to 10:05 UTC, on a build folder whose stages up
to the partition's ECO and the top's detailed routing were up to date by
their stamps). The RTL, constraints and flow at this commit are those of
7070e8b.

- `tag_partition`: **SIGNOFF PASS** (27 items), +5.5 ps setup and +6.3 ps
  hold in every mode, shift included, port register skew 0.0385 ns.
- `hbm_tag_ctrl`: **SIGNOFF PASS** (28 items, the partition's sign-off among
  them), +5.6 ps setup and +7.2 ps hold in every mode, port register skew
  0.0398 ns on `clk`.
- The project's own checks all passed on the new netlists: flat timing
  (+4.6 ps setup, +6.3 ps hold), IR at 1.25 times the power, four-state
  reset, memory BIST and scan shift.

`signoff run --release` then gave **SIGNOFF PASS** under the release bars
at both levels on this run's build (28 and 29 items). The hand-off views
were read back (`make handoff-readback`) and fail on two findings, listed in
`signoff/pending`: the 18 SRAM instances' cells are empty in the GDS of both
levels (the kit ships no layout for the SRAM macros), and the partition's
shift-mode SDC gives one OpenSTA warning per clock gate on reading (183 at
each corner; see below). Every LEF, Liberty view and SPEF reads back.

Known weaknesses, none of which fails a check:

- The release run's shift-mode sign-off did not time the 36,504 registers
  behind the clock gates (its SDC held their test enables at 1, through which
  OpenSTA passes no clock); flat timing did, with +2.5 ps of hold. The SDCs of
  this commit time them, and the run of 7070e8b signed them off in the
  partition (+6.3 ps of hold in shift mode).
- The shift mode holds the clock gates' test enables at 0 against
  `test_mode`'s 1, on purpose, and OpenSTA warns of each such pin when it
  reads the partition's SDC in shift mode (Warning 1521, 183 gates); it keeps
  the constraint's value, so every register is clocked. An integrator reading
  the hand-off SDC sees these warnings, and the hand-off readback counts them
  as a failure. Removing them means other shift-mode constraints and a new
  layout run.
- Port register skew rests on heuristics that each stage applies on its own
  parasitics: the tree stage moves clock pins on placement estimates, and
  routing moves arrivals by tens of picoseconds (one chain end from -3 to
  +74 ps in the partition, four top registers to +57 and +79 ps). The ECO
  moves a register more than 40 ps from the mean onto a clock leaf within
  20 ps of the mean and 20 um away; one with no such leaf stays where
  routing put it.
- Timing margins are thin: +5.5 ps setup and +6.3 ps hold in the partition,
  +5.6 ps and +7.2 ps at the top, +4.6 ps setup and +6.3 ps hold in flat
  timing (run of 7070e8b); the top's worst slew is 0.3081 ns against 0.32 ns.
- At the top, bit 21 of a statistics counter stuck at 0 survives the mutant
  runs: no bench run counts to 2^21 (29 of 30 caught, above the bar of 26).
- The top's clock balance at global routing runs a second full global route in
  one session, which leaves about 1,000 pins without routes for its repair
  rounds (EST-0026); the partition's balance edits inside incremental routes
  instead.
- The top's Liberty views give `clk` clock tree path arcs of about 0.3 ns that
  match the partition pins rather than the top's registers (mean 0.687 ns at
  SS in the run of 7070e8b); the integration notes give the figure to balance against.
- A BIST fail limit stops the run, but operations already in flight still
  report, so the count can pass the limit (a limit of 5 ended at 10 with a
  fault at every address from 0x80).
- DRC runs on a sample of windows (45 of 225 in the partition, 273 of 1,365
  at the top); ASAP7 has no LVS deck, no antenna rules and no current-density
  rules, and the SRAMs' timing and power are typical-only estimates.

How it got here: a first full pass took both levels to GDS and sign-off
(`runs/first-pass.rst`); a second pass went after each class of miss at its
cause (`runs/second-pass.rst`: a power grid derived from the bumps, scan chains
re-stitched in clock-tree order, timing views that agree with flat timing,
register stages for the buses from the top's west end, a pipelined reset, a
synchronized TAP reset, word-only AHB transfers, port registers at the
partition's edge; the RTL changes after freeze are listed in the
specification); a full run from an empty build folder (`runs/signoff-run.rst`)
and the closure work on its misses (`runs/closure-run.rst`) followed; the port
registers were then balanced on global-route parasitics and both levels built
by one `make signoff` (`runs/make-signoff.rst`), and the release run repeated
it from a clean checkout. After the release, the fault fixes were laid out by
the runs of `runs/fault-fix-run.rst`, which also found and fixed a scan
re-stitch that changed 40 registers' function and the port register skew
misses of each level; the last of them, the run of 7070e8b, signed off both.

## Targets and results

Every figure comes from the run of commit 7070e8b (`runs/fault-fix-run.rst`,
"The run of 7070e8b"), with sign-off's figures in `runs/signoff.csv`, unless a
row names the release run of commit 814b5ba (`runs/release.rst`). Timing is
sign-off's, on the routed and extracted layout, at SS 0.63 V 100 C for setup
and FF for hold; SRAM arcs come from typical-only views and are estimates,
and so are the SRAM shares of power and drop.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 ns at SS, 0.63 V, 100 C | partition +5.5 ps in func and bist; top +5.6 ps | `signoff run` (slack) |
| Hold | 10 ps uncertainty at FF | partition +6.3 ps, top +7.2 ps, in every mode, shift included, every register timed | `signoff run` (slack) |
| Port register skew | 5% of the period from the mean clock arrival | partition 0.0385 ns at SS (0 of 449 port registers over 0.05 ns); top 0.0398 ns on `clk` (0 of 232 over) | `signoff run` (clocks) |
| Clock pin slew | 60 ps at TT | partition 42.4 ps, top 33.1 ps | `signoff run` (clocks) |
| Unloaded latency | at most 11 cycles | exactly 10, asserted for every op, port, partition and bank | bench `test=pipeline` |
| Miss throughput | at least 1.99 requests a cycle | 2.0 | bench `test=workload` |
| Hit throughput | at least 0.99 lookups a cycle | 1.0 (also at merge-buffer depths 16 and 32, release run) | bench `test=hit`, `scripts/throughput_depths.py` |
| Partition size | about 24,000 cells (estimate), ceiling 48,000 | 46,580 synthesized with scan, 52,820 placed and routed | `signoff run` (size, placement) |
| Top's own size | about 14,000 cells (estimate), ceiling 28,000 | 26,922 synthesized, 31,568 placed and routed, besides the four partitions | `signoff run` (size, placement) |
| Partition outline | near square, 52% utilization; goal 22,213 um2 | 146.88 um core (149.04 um die, 22,213 um2), 57.5% routed | `signoff run` (placement, goals) |
| Top outline | about 3:1, channels at most 12 um; goal 131,427 um2 | 642.168 x 204.660 um (131,426 um2, 3.1:1), channels 11.664 um | `scripts/check_floorplan.py`, `signoff run` (goals) |
| M6 left to the top | one third of the tracks | 35.6% of the tracks in 27 stripes; 36.7% free of partition wires after routing | `scripts/check_floorplan.py --routed` |
| SLVT share | at most 35% of cells | 5.5% (partition), 4.7% (top) | `scripts/check_floorplan.py --routed` |
| Static IR | 3% per rail at 1.25 times the all-miss power | at the workload's power, partition 0.335% / 0.332% against its 0.5% share, top 1.43% / 1.34% against its 1.9%; the project's own check at 1.25 times the power gives 0.420% / 0.410% in the partition (share 0.625%), 1.756% / 1.598% from the bumps to its pins (2.375%) and 2.176% / 2.008% in all (3%) | `signoff run` (ir), `scripts/ir_check.py` |
| Power | (no limit) | partition 43.19 mW, top 197.7 mW with its partitions, on the workload (estimates: the SRAMs' power is the specification's figure) | `signoff run` (power) |
| Memory BIST | March C- on all 18 macros | every macro gets 10N operations in March C- order at every address (2,560 for the ten 256-entry macros, 1,280 for the eight 128-entry ones); clean, single-fault, limit and every-macro runs as expected on the final netlists (counts from the release run's trace) | `scripts/bist_netlist.py` on the final netlists |
| Mutants | 85% of 30, 70% of 20 in control | partition 30/30 and 20/20; top 29/30 and 20/20 | `signoff run` (mutants) |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.7% of branches; top 99.7% of lines, 99.5% of branches (reasoned exclusions listed by sign-off) | `signoff run` (coverage) |
| Flat timing | boundary paths met flat, every mode | every mode at both corners, every register clocked: +4.6 ps setup (SS), +6.3 ps hold (FF) | `scripts/flat_timing.py` |

The whole block comes to 242,848 placed cells (four partitions of 52,820 and
the top's own 31,568, as sign-off's placement check counts them), against the
110,000 of the requirements. The specification's Sizes section gives the
counts at each merge-buffer depth and what the estimate left out.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: pipeline, verdict rules, tables, BIST, clocks and sizes |
| `doc/interface.rst` | ports, registers, commands and ordering, enough to verify from |
| `doc/integration.rst` | what the neighbours and firmware must do |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/models.rst` | the Murphi models of the messages and the pipeline |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tag_pkg.sv`, `lib/` (wrappers for SRAMs, clock gates, synchronizers, SEC-DED), `partition/`, `top/`, `models/` (simulation models of the three macros) |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, its vector generator and tests, and the Murphi models |
| `tests/` | unit benches of the leaf modules, the tag core, the partition periphery and the top; `tests/cases/reference.memh` (generated by `model/gen_reference.py`) |
| `constraints/` | SDC of each level, with the mode chosen by `SDC_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | bump map and power-source generators, floorplan and scan checks, flat timing, IR at 1.25 times the power, grid and clock studies, gate-level checks (four-state reset, memory BIST, scan shift), cell counts by unit and origin, layout pictures, throughput at other merge-buffer depths |
| `signoff/` | locked limits, sign-off configuration of each level, pending items |
| `designs/` | design description of each level for the sign-off tool |

## Tools

The flow uses the machine's installed tools: `signoff` (the project's
sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and OpenSTA, with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. `make model` also needs `rumur`, which it installs from the
Debian archive when it is missing. Python scripts use the standard library.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run: reference model tests, leaf unit benches, the bench and its mutants at both levels, the partition through placement, `signoff run --early` at both levels and the floorplan and scan checks |
| `make model` | the Murphi models (outside CI, about nine minutes) |
| `make throughput-depths` | the workload and hit runs at merge-buffer depths 16 and 32 |
| `make partition-place`, `make top-place` | the flow of one level to placement |
| `make partition-gds`, `make top-gds` | the flow of one level to GDS (`ECO_REPAIR=0` lets the routed database through the ECO stage unrepaired) |
| `make signoff` | both levels to GDS (stopping if the partition's tree stage changed its function), `signoff run` at each (the partition's beside the top's flow), the hand-off views and the project's own checks; `RECORD=1` renews `runs/signoff.csv` |
| `make stage-equiv STAGE=5_cts` | sign-off's equivalence check alone on one of the partition's stage databases; `make signoff` runs it on the tree stage's and stops if it fails |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make own-checks` | the project's own sign-off scripts: final floorplan and scan checks, flat timing, IR at 1.25 times the power, four-state reset, memory BIST and scan shift on the final netlists |

`build/` holds every output. It is not committed; point it at a cache folder
with `ln -s /var/cache/danangor-tag/build build` before a long run.
