Runs
====

One row for each run of the flow that decided something. WNS and TNS are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty,
with ideal clocks before the clock tree. Hold, global-route overflow and DRC
are not measured before routing. SRAM timing rests on the typical-only macro
views, so slack near the macros is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - depth 24, first full RTL
     - e7ac678 (flow scripts uncommitted)
     - ``tag_partition``
     - placement
     - +7.9
     - 0
     - not run
     - not run
     - not run
     - 45,386 synthesized
   * - depth 16
     - a8f9bb2
     - ``tag_partition``
     - placement
     - +0.3
     - 0
     - not run
     - not run
     - not run
     - 42,785 synthesized, 42,995 placed, 52.5%
   * - top, reset exception over every partition credit
     - e851f1f (flow scripts of a side branch)
     - ``hbm_tag_ctrl``
     - placement
     - +18.2
     - 0
     - not run
     - not run
     - not run
     - 26,296 synthesized
   * - top with the partition abstract
     - a8f9bb2
     - ``hbm_tag_ctrl``
     - placement
     - +0.6
     - 0
     - not run
     - not run
     - not run
     - 26,296 synthesized, 26,976 placed

   * - first full pass, partition
     - 9f1ed98 to 3d02656 (stages as they ran, see ``first-pass.rst``)
     - ``tag_partition``
     - GDS and sign-off
     - -2.1 (sign-off)
     - -2.3
     - -0.3 ps (sign-off, FF)
     - 0 (global route)
     - 0 after routing and ECO
     - 43,668 synthesized, 58,577 routed, 61.0%
   * - first full pass, top
     - 3e31a00 to e98c25c (stages as they ran, see ``first-pass.rst``)
     - ``hbm_tag_ctrl``
     - GDS and sign-off
     - -62.2 (sign-off)
     - -392
     - met (sign-off)
     - 0 (global route)
     - 0 after routing (no ECO repair)
     - 31,243 routed, 73.4% with the partitions
   * - second pass, partition on the changed RTL
     - ff7d300
     - ``tag_partition``
     - global route
     - -25.6
     - -62.5
     - -10.2 ps (global route, FF)
     - 0 (38.3% of the resources)
     - not run
     - 46,532 synthesized, 50,810 after the tree (2,493 hold cells), 56%
   * - second pass, partition routed (no ECO; extracted outside the flow)
     - ff7d300
     - ``tag_partition``
     - detailed route
     - -74.3
     - -1,148
     - -9.3 ps (FF)
     - 0 (global route)
     - 0 after routing, no antenna violation
     - clock-pin slew up to 184.9 ps at SS, 93 pins over 60 ps
   * - second pass, partition with port registers at the pins
     - 5c76ced
     - ``tag_partition``
     - clock tree
     - -29.8
     - -296
     - +8.0 ps (tree stage)
     - not run
     - not run
     - 2,012 hold cells
   * - second pass, top on the placed partition's views
     - 8397f06
     - ``hbm_tag_ctrl``
     - clock tree
     - +2.2
     - 0
     - +12.2 ps (tree stage)
     - not run
     - not run
     - 26,866 synthesized, 28,137 placed
   * - full run from an empty build, partition (``signoff-run.rst``)
     - 83b4762 to a3c43b0
     - ``tag_partition``
     - ECO routed clean, stage failed on its report path
     - -40.6 (routed, extracted); +2.8 at global route
     - not read
     - -53.8 ps routed; -42.2 ps at global route
     - 0 (global route)
     - 0 after routing; 0 after the ECO's full reroute (database lost)
     - 46,532 synthesized, 2,619 hold cells at the tree stage, 58% at global route
   * - full run from an empty build, top on the partition's early views
     - 433b0ac
     - ``hbm_tag_ctrl``
     - detailed route; ECO tried on a copy, stopped
     - -15.8 (routed, extracted); +20.3 at global route
     - not read
     - -0.3 ps routed; +10.6 ps at global route
     - 0 (global route)
     - 0 after routing
     - 2,874 hold cells at the tree stage, 322,202 um routed
   * - full run, partition to sign-off (ECO with full reroute, final, GDS)
     - ECO of 6f7406c; sign-off on c6ee1fe's configuration
     - ``tag_partition``
     - GDS and sign-off (SIGNOFF FAIL: slack, ir)
     - -6.6 (sign-off, 5 of 24,483 endpoints)
     - -23.6 (sign-off)
     - -4.4 ps (sign-off, FF, 1 endpoint)
     - 0 (global route)
     - 0 after the ECO's reroute; drc and lvs pass
     - 46,528 synthesized, 53,697 routed, 57.7%; 78 ECO cells
   * - full run, top to sign-off (ECO on the partition's final views)
     - ECO of 88e5932; sign-off on c6ee1fe's configuration
     - ``hbm_tag_ctrl``
     - GDS and sign-off (SIGNOFF FAIL: electrical, drc, gatesim, levels)
     - +6.2 (sign-off); -99.7 before the ECO
     - 0
     - +5.3 ps (sign-off, FF)
     - 0 (global route)
     - 0 after the ECO; drc 348 markers at the partitions' SRAM pins
     - 26,922 synthesized, 31,536 routed, 73.4% with the partitions; 52 ECO cells
   * - closure run, partition rebuilt on the new grid and corner pockets
     - 39b5de2 (route); ECO round 1 of f13e14a
     - ``tag_partition``
     - routing; ECO round 1 (its second round crashed)
     - +14.7 (global route); -36.2 routed; -17.8 after ECO round 1
     - not recorded
     - -1.5 ps (global route); -10.0 routed; -5.5 after round 1
     - 0 (global route)
     - 0 after routing (8 passes) and after ECO round 1 (5 passes)
     - 2,668 hold cells at the tree stage, 526,024 um routed, 57%
   * - closure run, top on the rebuilt partition's early views
     - 39b5de2
     - ``hbm_tag_ctrl``
     - routing
     - +20.7 (global route)
     - not recorded
     - +10.2 ps (global route)
     - 0 (global route)
     - 0 after routing (7 passes)
     - 2,942 hold cells at the tree stage, 331,323 um routed

   * - clean make signoff, register tree balanced at global route
     - 46d1bdf
     - ``tag_partition``
     - sign-off
     - +5.6 (sign-off)
     - 0
     - +5.2 ps (sign-off, FF)
     - 0 (global route)
     - 0 after routing and ECO
     - 2,695 hold cells at the tree stage, 53,122 placed, 523,836 um routed; SIGNOFF PASS
   * - clean make signoff, top
     - 46d1bdf
     - ``hbm_tag_ctrl``
     - sign-off
     - +5.3 (sign-off)
     - 0
     - +5.9 ps (sign-off, FF)
     - 0 (global route)
     - 0 after routing and ECO
     - 3,016 hold cells at the tree stage, 31,917 placed, 331,801 um routed; SIGNOFF FAIL on 3 slew pins
   * - top's ECO again, output slew leftovers upsized
     - a2a78bd
     - ``hbm_tag_ctrl``
     - sign-off
     - +5.4 (sign-off)
     - 0
     - +5.9 ps (sign-off, FF)
     - not run again
     - 0 after the ECO's routing
     - 31,917 placed; SIGNOFF PASS
   * - release run, partition
     - 814b5ba
     - ``tag_partition``
     - sign-off, ``--release``
     - +5.6 (sign-off)
     - 0
     - +5.2 ps (sign-off, FF)
     - 0 (global route)
     - 0 after routing and ECO
     - 2,695 hold cells at the tree stage, 53,122 placed, 524,003 um routed; SIGNOFF PASS, release PASS
   * - release run, top
     - 814b5ba
     - ``hbm_tag_ctrl``
     - sign-off, ``--release``
     - +5.4 (sign-off)
     - 0
     - +5.9 ps (sign-off, FF)
     - 0 (global route)
     - 0 after routing and ECO
     - 3,016 hold cells at the tree stage, 31,917 placed; SIGNOFF PASS, release PASS
   * - fault-fix run, partition (``fault-fix-run.rst``)
     - cf7803a
     - ``tag_partition``
     - sign-off
     - +5.4 (sign-off)
     - 0
     - +6.0 ps (sign-off, FF, shift mode included)
     - 0 (global route)
     - 0 after routing and ECO
     - 46,580 synthesized, 52,802 placed, 520,653 um routed; SIGNOFF FAIL: the tree stage changed 40 registers' next states (equiv, rtl, gatesim, power, ir), port register skew 0.0615 ns
   * - fault-fix run, top
     - cf7803a
     - ``hbm_tag_ctrl``
     - ECO (sign-off not recorded)
     - +20.2 at global route; +5.8 after the second ECO round
     - 0
     - +5.7 ps after the first ECO round
     - 0 (global route)
     - 0 after routing
     - 26,928 synthesized, 322,653 um routed
   * - leaf cap of four port registers per plan (``fault-fix-run.rst``)
     - 47c8163
     - ``tag_partition``
     - global route (stopped)
     - +0.6 at global route
     - 0
     - +10.2 ps (global route)
     - 0 (global route)
     - not run
     - placement byte-identical to the fault-fix run's; port registers up to +88.9 ps at global route
   * - tree stage moves read again (``fault-fix-run.rst``)
     - 1eb972b
     - ``tag_partition``
     - ECO round 2 (stopped)
     - +20.0 at global route; -32.6 routed, +1.8 after ECO round 1
     - 0
     - +10.0 ps (global route), +6.3 ps after ECO round 1
     - 0 (global route)
     - 0 after routing
     - 23 of 66 tree stage moves put back; tree stage passes equiv; 4 port registers over 50 ps routed
   * - tree stage moves read again, top (``fault-fix-run.rst``)
     - 1eb972b
     - ``hbm_tag_ctrl``
     - detailed route
     - +19.9 at global route
     - 0
     - +10.2 ps (global route)
     - 0 (global route)
     - 0 after routing
     - the top's stages to routing, reused by the run of 6eb3a5f
   * - chain-end trade and wider leaf window at the ECO (``fault-fix-run.rst``)
     - 6eb3a5f
     - ``tag_partition``
     - final (session ended in sign-off)
     - +5.5 after the ECO (its final stage read -19.7, from constraints read before the SPEF)
     - 0
     - +6.3 ps
     - 0 (global route)
     - 0 after routing
     - ``rd_op_q[34]`` traded with ``q_set[6]``, 8 port registers moved; every port register within 40 ps after round 1
   * - final stage reads the constraints after the SPEF (``fault-fix-run.rst``)
     - 87d48cf
     - ``tag_partition``
     - sign-off: **SIGNOFF PASS**
     - +5.5
     - 0
     - +6.3 ps in every mode
     - 0 (global route)
     - 0 router violations, 0 DRC markers
     - 46,580 synthesized, 52,820 placed; port register skew 0.0385 ns
   * - final stage reads the constraints after the SPEF, top (``fault-fix-run.rst``)
     - 87d48cf
     - ``hbm_tag_ctrl``
     - sign-off: SIGNOFF FAIL (clocks)
     - +5.6
     - 0
     - +7.2 ps in every mode
     - 0 (global route)
     - 0 router violations, 0 DRC markers
     - 26,922 synthesized, 31,568 placed; port register skew 0.0785 ns (4 of 232 over); own checks all pass
   * - the top's own port registers moved at its ECO (``fault-fix-run.rst``)
     - 7070e8b (flow of 51e7cab)
     - ``tag_partition``
     - sign-off: **SIGNOFF PASS**
     - +5.5
     - 0
     - +6.3 ps in every mode
     - 0 (global route)
     - 0 router violations, 0 DRC markers
     - final database byte for byte the run of 87d48cf's; port register skew 0.0385 ns
   * - the top's own port registers moved at its ECO, top (``fault-fix-run.rst``)
     - 7070e8b (flow of 51e7cab)
     - ``hbm_tag_ctrl``
     - sign-off: **SIGNOFF PASS**
     - +5.6
     - 0
     - +7.2 ps in every mode
     - 0 (global route)
     - 0 router violations, 0 DRC markers
     - 26,922 synthesized, 31,568 placed; port register skew 0.0398 ns (0 of 232 over); own checks all pass; hand-off readback fails (SRAM cells empty in the GDS, 183 shift-mode SDC warnings)

The clean-checkout CI run of 01c795b, after the deadlock fix in 8e576d1, placed
the partition at -3.0 ps worst slack (within the 50 ps goal); the top was not
placed on that commit.

Records:

* ``bench-integration.rst``: the first bench run on the whole RTL, and the
  Verilator behaviour behind its failures.
* ``placement.rst``: the partition and the top at placement, with the merge
  buffer at 16 entries.
* ``mutants.rst``: the first mutant runs and the tests that answered the
  survivors.
* ``first-pass.rst``: both levels to GDS with scan, clock trees, routing, the
  ECO and sign-off in every mode; the flow changes that the runs called for.
* ``second-pass.rst``: studies of the grid, the timing views and the scan
  hold cells on the first pass's databases, and the partition rebuilt on the
  changed RTL.
* ``signoff-run.rst``: the whole flow again from an empty build folder, stage
  wall times, the ECOs of both levels, their final stages, both levels' full
  sign-off runs and the project's own checks.
* ``closure-run.rst``: the causes of the full run's misses, found on its
  databases (the partition's grid at the table SRAMs, the SRAM straps at the
  bank edges, the ECO's DRT-1231 stop, flat timing's budget reference), their
  fixes, the partition rebuilt on them, its ECO, both levels rebuilt
  from a clean checkout on a new machine to routing, and the partition rebuilt
  again with port register balancing, clock gates beside their trees' roots
  and the ECO's leftover slew repair.
* ``make-signoff.rst``: the partition's register tree balanced on
  global-route parasitics, and one ``make signoff`` of both levels from a clean
  checkout, with stage wall times, both levels' sign-off and the project's
  own checks.
* ``release.rst``: the release run, one ``make signoff`` of commit 814b5ba from
  a clean checkout, both levels' sign-off and ``--release`` runs, the project's
  own checks, the hand-off views read back, memory BIST on the final netlists
  and the pictures.
* ``fault-fix-run.rst``: the two RTL fixes and the shift-mode SDCs after
  release 1.0, one ``make signoff`` of commit cf7803a from a clean checkout, the
  partition's sign-off and the stage at which its netlist stopped matching the
  synthesized one; then the second run: the flow's fixes for the chain-end
  walk and the port register skew, ``make signoff`` of 47c8163, 1eb972b,
  6eb3a5f and 87d48cf on one build folder, both levels' sign-off and the own
  checks of the last, a trial of the top's port register moves at its ECO
  (51e7cab), and the run of 7070e8b that signed off both levels with them,
  with its own checks and its hand-off views read back.
* ``signoff.csv``: sign-off's figures of the recorded runs (written by
  ``signoff run --record``).
