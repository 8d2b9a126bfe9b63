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

![Routed partition](doc/images/tag_partition_final.png)

The routed top is in `doc/images/hbm_tag_ctrl_final.png`, and the static drop
maps of both levels at 1.25 times the workload's power in
`doc/images/ir_125_*.png`, all drawn from the full run's final databases
(`runs/signoff-run.rst`) by `scripts/layout_picture.py` and
`scripts/ir_check.py`.

The design is **not signed off**. Both levels were taken to GDS with scan,
clock trees, routing and sign-off runs in every mode in a first full pass
(`runs/first-pass.rst`), and a second pass (`runs/second-pass.rst`) went after
each class of miss at its cause: a power grid derived from the bumps, scan
chains re-stitched in clock-tree order, timing views that agree with flat
timing, register stages under each partition for the buses from the top's west
end, a pipelined reset, a synchronized TAP reset, word-only AHB transfers and
port registers placed at the partition's edge. The RTL changes after freeze are
listed in the specification. The changed design then ran from an empty build
folder through routing, the ECO, the final stage and a full `signoff run` at
both levels (`runs/signoff-run.rst`, on the databases of commit 6f7406c's
partition ECO and 88e5932's top ECO). What that run left open:

* the partition: setup -6.6 ps on 5 endpoints and hold -4.4 ps on 1 (its ECO
  had to reroute every net, which moved the wires its repair was sized on), and
  static drop of 0.57% (VDD) and 0.82% (VSS) against its 0.5% share;
* the top: slew over the limit on 4 pins (worst 0.351 ns against 0.32), a DRC
  deck's M4 spacing and width rules at the partitions' SRAM pins (348
  markers), and the gate-level simulation from all ones, where the
  partition's RTL asserted before its registered reset had arrived; it fails
  `levels` too while the partition does not pass.

Everything else passed at both levels, among it slack, clocks, crossings,
structure and the top's static drop (1.42% against 1.9%). The assertion now
waits for the first reset (a gatesim-only run passed 24 of 24, not yet in a
full run). Drawing the SRAMs' LEF pins into the GDS broke the partition's own
DRC deck at a register file's pin edge and was reverted; the top's DRC markers
at those pins stay open. Every open item stands in
`signoff/pending` with its figure.

The causes of those misses were then found on that run's databases and fixed
in the flow (`runs/closure-run.rst`): the partition's core straps ended 35 nm
short of the first full row's rail above each table SRAM, and rows level with a
table's halo held rails the ring could not reach; the last SRAM strap pair over
each bank crossed the bank's edge, which left M4 stubs that the top's deck sees;
the ECO's routing stopped on wire stubs that the router's own workers had left
on gcell lines over pins, which forced the full reroute; and flat timing took the
port budgets' reference register over the partitions' registers, which the
top's sign-off cannot see. The partition was rebuilt from synthesis on those
fixes and the current RTL, and on a new machine both levels were built again
from a clean checkout (commit 099c6cf, with the partition's ECO of 2778312):
the partition's ECO reached +5.2 ps setup and +6.8 ps hold on its extracted
layout in three rounds, and both levels routed with 0 violations; those
figures, the stage wall times and what the sign-off runs of that build gave
before this record was written are in the same record. The partition's
sign-off on that build passed slack (+5.1 ps setup, +6.8 ps hold) and its static
drop (0.33% against 0.5%), drc and gatesim, and failed on one pin's slew
(0.403 ns against 0.32) and on port register clock skew (0.127 ns against 0.05);
the top's ECO and sign-off did not run on it.

On a further new machine the partition was rebuilt with flow fixes for those
two items and for the top's unexplained reading gap: port registers hung near
the mean clock arrival at the tree stage, clock gates moved beside their gated
trees' roots, and an ECO that buffers leftover slew pins on the extracted
parasitics and reads its constraints after them (same record, section "Port
registers, clock gates and the ECO's reading"). The partition's sign-off on that
build passed electrical (the slew pin was gone after the ECO's first round), drc,
gatesim and 23 other items, and failed slack (-4.1 ps setup, -6.3 ps hold) and
clocks (port register skew 0.133 ns against 0.05), since the port registers did
not hold: routing raised the mean
arrival by 37 ps over the gated trees, and the ECO's own register moves, made on
leaves without extracted parasitics, left some registers about 120 ps late. That
database mixes two commits' ECO rounds, and the top reached routing only, on the
partition's early views. Neither level has passed `signoff run`.

## Targets and results

Figures come from the full run of `runs/signoff-run.rst` (partition ECO of
commit 6f7406c, top ECO of 88e5932, sign-off on commit c6ee1fe's
configuration; sign-off's figures in `runs/signoff.csv`) unless a row names the
first pass (`runs/first-pass.rst`). Timing is sign-off's, on the routed and
extracted layout, at SS 0.63 V 100 C for setup and FF for hold; SRAM arcs come
from typical-only views and are estimates, and so are the SRAM shares of power
and drop.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 ns at SS, 0.63 V, 100 C | partition -6.6 ps on 5 of 24,483 endpoints; top +6.2 ps in every mode | `signoff run` (slack) |
| Hold | 10 ps uncertainty at FF | partition -4.4 ps on 1 endpoint; top +5.3 ps in every mode | `signoff run` (slack) |
| Unloaded latency | at most 11 cycles | exactly 10, asserted for every op, port, partition and bank | bench `test=pipeline` |
| Miss throughput | at least 1.99 requests a cycle | 2.0 | bench `test=workload` |
| Hit throughput | at least 0.99 lookups a cycle | 1.0 (also at merge-buffer depths 16 and 32) | bench `test=hit`, `scripts/throughput_depths.py` |
| Partition size | about 24,000 cells (estimate), ceiling 48,000 | 46,528 synthesized with scan, 53,697 placed and routed | `signoff run` (size, placement) |
| Top's own size | about 14,000 cells (estimate), ceiling 28,000 | 26,922 synthesized, 31,536 placed and routed, besides the four partitions | `signoff run` (size, placement) |
| Partition outline | near square, 52% utilization | 146.88 um core (149.04 um die), 57.7% routed | `signoff run` (placement) |
| Top outline | about 3:1, channels at most 12 um | 642.168 x 204.660 um (3.1:1), channels 11.664 um | `scripts/check_floorplan.py` |
| M6 left to the top | one third of the tracks | 35.6% of the tracks in 27 stripes; 36.5% free of partition wires after routing | `scripts/check_floorplan.py --routed` |
| SLVT share | at most 35% of cells | 6.1% (partition), 5.1% (top) | `scripts/check_floorplan.py --routed` |
| Static IR | 3% per rail at 1.25 times the all-miss power | at the workload's power, partition 0.57% / 0.82% (VDD/VSS) against its 0.5% share, top 1.42% against its 1.9%; the project's own check at 1.25 times the power gives 0.72% / 1.03% in the partition (share 0.625%), 1.75% / 1.61% from the bumps to its pins (2.375%) and 2.47% / 2.62% in all (3%) | `signoff run` (ir), `scripts/ir_check.py` |
| Power | (no limit) | partition 43.0 mW, top 196.9 mW with its partitions, on the workload (estimates: the SRAMs' power is the specification's figure) | `signoff run` (power) |
| Mutants | 85% of 30, 70% of 20 in control | partition 30/30 and 20/20; top 29/30 and 20/20 | `signoff run` (mutants) |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.7% of branches; top 99.7% of lines, 99.5% of branches (reasoned exclusions listed by sign-off) | `signoff run` (coverage) |

The whole block comes to 246,324 placed cells (four partitions of 53,697 and
the top's own 31,536, as sign-off's placement check counts them), against the
110,000 of the requirements. The specification's
Sizes section gives the counts at each merge-buffer depth and what the estimate
left out.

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
| `make signoff` | both levels to GDS, `signoff run` at each (the partition's beside the top's flow), the hand-off views and the project's own checks; `RECORD=1` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make own-checks` | the project's own sign-off scripts: final floorplan and scan checks, flat timing, IR at 1.25 times the power, four-state reset, memory BIST and scan shift on the final netlists |

`build/` holds every output. It is not committed; point it at a cache folder
with `ln -s /var/cache/danangor-tag/build build` before a long run.
