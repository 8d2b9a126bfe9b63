Integration notes
=================

``hbm_tag_ctrl`` is delivered as one hard block of 642.168 by 204.660 um that
holds its four partitions and all 18 SRAM macros. These notes are for the team
that places it in the processor. They give what the chip needs to place,
power, clock, reset and test the block, and what its neighbours and firmware
must do in addition to the port definitions of the interface document.

Layout figures come from the release run, one ``make signoff`` of commit
814b5ba from a clean checkout (``runs/release.rst``), unless a paragraph
names an earlier run. Power and drop figures count each SRAM at a set power
(4.0 mW for a tag bank, 2.5 mW for a table or log SRAM, from
``signoff/*.limits.toml``) and are estimates, and SRAM timing rests on
typical-only views.

Floorplan
---------

Coordinates are in um from the lower-left corner of the block's die. The four
partitions stand in a row along the north edge, unrotated. Each is 149.04 um
square (146.88 um of core) and its x lies on a 0.432 um grid (8 placement
sites, 9 M5 tracks), so that its pins meet the top's M5 tracks. Its y of
46.44 um puts its rows on the top's rows. ``flow/top_floorplan.tcl`` computes
these positions from the partition's size, and the release run's final DEF
holds exactly the values below.

========================================  ====================  ==============
Instance                                  Lower-left corner     Orientation
========================================  ====================  ==============
``u_partition0``                          (5.616, 46.440)       R0 (DEF ``N``)
``u_partition1``                          (166.320, 46.440)     R0
``u_partition2``                          (327.024, 46.440)     R0
``u_partition3``                          (487.728, 46.440)     R0
``u_error_log.u_log_bank_even.u_macro``   (5.616, 2.160)        MY (DEF ``FN``)
``u_error_log.u_log_bank_odd.u_macro``    (35.424, 2.160)       R0
========================================  ====================  ==============

The channels between the partitions are 11.664 um wide. An 8.1 um strip above
the partitions holds the north port buffers, and the 45.36 um strip along the
south holds the top's own logic with the two log SRAMs at its west end. The
partitions route signals on M2 to M6 and the top on M2 to M7, and the supply
mesh goes up to M9. The top's LEF obstructs M1 to M9 over the whole outline,
so the chip routes nothing across the block.

Pins are placed by ``flow/top_pins.tcl`` within these spans, at least two
tracks apart and 2 um clear of the corners:

.. list-table::
   :header-rows: 1
   :widths: 40 10 40 10

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``clk``, ``rst_n``
     - south
     - x 318.084 to 324.084 (the middle)
     - M5
   * - ``fab0_*``, ``fab1_*``
     - south
     - x 261.084 to 381.084
     - M5
   * - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``
     - south
     - under partition n, clear of x 256.084 to 386.084
     - M5
   * - ``pch(2n)_*``, ``pch(2n+1)_*``, ``ddrn_*``
     - north
     - over partition n
     - M5
   * - ``ahb_*``, ``jtag_*``, ``hclk``, ``hresetn``, ``tck``, ``trst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[19:16]``, ``scan_out[19:16]``
     - west
     - y 20.0 to 46.44
     - M4

Power
-----

The block takes VDD and VSS from bumps on a 50 um pitch over its whole
outline, in a checkerboard, with 16 um square pads. The map is in
``flow/bumps.csv``, written by ``scripts/bumps.py`` from the die outline of
the top's floorplan (``make flow-bumps``) and not edited by hand. Lines that
start with ``#`` are comments. After the header each line gives one bump:

===========  ==============================================================
Column       Meaning
===========  ==============================================================
``bump``     ``RrCc``, row ``r`` counted from the south (0 to 3) and column
             ``c`` from the west (0 to 12)
``net``      ``VDD`` when ``r + c`` is even, else ``VSS``
``x_um``     pad centre, 21.084 + 50c
``y_um``     pad centre, 27.330 + 50r
``pad_um``   pad width (16)
===========  ==============================================================

The map has 52 bumps, 26 of each net, as this command counts::

    grep -v '^#' flow/bumps.csv | awk -F, 'NR > 1 { n[$2]++ } END { for (net in n) print net, n[net] }'

Row 0 lies in the south strip, and rows 1 to 3 over the partitions. Counting
each bump by its pad centre, with partition n spanning x from
5.616 + 160.704n to 149.04 um further:

=================================================  =====  =====
Where                                              VDD    VSS
=================================================  =====  =====
partition 0 (columns 0 to 2, rows 1 to 3)          4      5
partition 1 (columns 3 to 5)                       5      4
channel between partitions 1 and 2 (column 6)      1      2
partition 2 (columns 7 to 9)                       5      4
partition 3 (columns 10 to 12)                     4      5
south strip (row 0)                                7      6
=================================================  =====  =====

The pads of columns 3 and 9 reach about 3 um past the outer edges of
partitions 1 and 2 into the channels. The M9 straps are placed against these
bump columns, so a chip bump plan that lands elsewhere over the block needs a
new map and a new M9 offset in ``flow/top_pdn.tcl`` together.

From a pad the supply runs down the top's mesh onto the partitions' block
pins (``flow/top_pdn.tcl``, ``flow/partition_pdn.tcl``):

=========  ================================================================
Layer      Straps, VDD and VSS each
=========  ================================================================
M9         2 um vertical straps every 6.25 um, placed so that each pad
           covers three straps of its net, two of them whole
V8         17 x 18 cuts at each 2 x 2 um crossing
M8         2 um horizontal straps every 6.25 um
V7         26 x 7 cuts at each crossing of M7 and M8
M7         0.544 um vertical straps every 5.4 um over the whole die, VDD and
           VSS 2.7 um apart
V6         2 x 3 cuts (pitch 0.34 by 0.08 um) at each crossing of M7 with a
           partition pin, one every 5.4 by 5.4 um for each net
M6         0.288 um horizontal straps every 5.4 um across the partition's
           core, 28 of each net, which are its block pins
=========  ================================================================

Inside a partition, M5 straps every 5.4 um feed the M1 and M2 rails, and a
ring and 0.6 um straps feed each SRAM. The top's LEF shows its supply pins
only as the ends of the M8 and M9 straps at the die edge (40 nm stubs), so
the bump map, not the LEF, says where the chip connects.

The static drop limit is 3% per rail at 1.25 times the all-miss workload's
power. It is shared as 0.5% inside a partition and 1.9% from the bumps to the
partition pins at the workload's power, which is 0.625% and 2.375% at 1.25
times the power. The drops are counted from points on the M9 straps under
each pad, so the bumps and the package are not in them. The specification
puts the worst bump at 21.1 mA at 1.25 times the power.

Drops measured, in % of the supply for VDD and VSS (estimates):

=================================================  ==============  ==============  ==============
Run                                                In a            Bumps to        In all
                                                   partition       partition
                                                                   pins
=================================================  ==============  ==============  ==============
first pass, sign-off, at the workload's power      0.93 / 0.95     4.50 / 4.14     not summed
first pass, ``scripts/ir_check.py`` at 1.25 times  1.17 / 1.19     3.43 / 3.11     4.60 / 4.30
grid-rebuild study at 1.25 times                   0.42 (VDD)      1.95 / 1.83     2.37 (VDD)
release run, sign-off, at the workload's power     0.332 / 0.332   1.42 / 1.34     not summed
release run, ``scripts/ir_check.py`` at 1.25 times 0.410 / 0.410   1.752 / 1.593   2.162 / 2.003
share at 1.25 times the power                      0.625           2.375           3.0
=================================================  ==============  ==============  ==============

In the release run sign-off counted the partition at 43.05 mW and the top at
197.1 mW with its partitions on the workload, and ``scripts/ir_check.py``
scaled these to 53.81 mW and 246.41 mW. Both feed the top from the points in
``signoff/hbm_tag_ctrl.sources.toml``, which ``make flow-sources`` writes from
the bump map and the M9 straps of the final database: a point every 4 um
along each of the three straps under a pad, 390 for each net. The partition
is fed from its 28 M6 pin shapes of each net. The peak maps at 1.25 times the
power are in ``doc/images/ir_125_partition_VDD.png``,
``ir_125_partition_VSS.png``, ``ir_125_top_VDD.png`` and
``ir_125_top_VSS.png``. The first pass's rows come from the grid before its
derivation from the bumps (``runs/first-pass.rst``), the study's from the
specification's Power grid section.

Clocks
------

=========  ========  ===================================================================
Clock      Period    Use
=========  ========  ===================================================================
``clk``    1.0 ns    core, with every fabric, pseudo-channel and DDR5 port
``hclk``   2.5 ns    AHB-Lite, asynchronous to ``clk``
``tck``    20 ns     TAP, asynchronous to both (``jtag_tdo`` leaves on the falling edge)
=========  ========  ===================================================================

The three clocks need no phase relation and may come from any source.
``hclk`` and ``tck`` meet ``clk`` only in four-phase handshakes and two-flop
synchronizers, and the constraints bound each crossing to one ``clk`` period
with no hold check. Each clock carries 30 ps of setup and 10 ps of hold
uncertainty, which the chip's jitter must fit inside. In scan shift all three
run at 10 ns.

``clk`` enters at the middle of the south edge. The top's tree carries it to
the top's own registers and to each partition's ``clk`` pin, which sits
within 4 um of the middle of the partition's south edge. Behind that pin the
partition has a tree of its own, whose insertion its timing view gives as
clock tree path arcs (at the slow corner in the release run, 293.6 ps shortest
and 542.8 ps longest for a rising edge, without derate; sign-off reads the
mean arrival at the partition's registers as 0.414 ns).
The top's tree builder treats each partition pin as a sink with the mean of
that insertion, and puts the top's own registers behind a chain of delay
buffers that ``flow/cts.tcl`` then cuts back, so that the top's registers and
the partitions' registers are clocked together (``flow/clock_balance.tcl``).
At global route the trunk is measured again. A partition that it reaches
early gets delay buffers in front of its clock pin, just south of it, until
the pin is within half a buffer of the latest one, and the register chain is
trimmed once more. In the release run the trunk reached the partition pins at
415.6, 338.0, 323.6 and 404.3 ps (partitions 0 to 3, slow corner, global-route
parasitics), and 0, 3, 4 and 0 buffers of 25.1 ps were added. On the final
database with its extracted parasitics and the SDC's derates, the pins' late
arrivals are 376.0, 375.2, 386.0 and 362.8 ps.

The top's own registers see ``clk`` at a mean of 0.693 ns after the ``clk``
port at the slow corner, 0.516 ns at TT and 0.415 ns at FF (sign-off's mean
arrival in the release run), and flat timing puts each partition's registers
28.8 to 40.1 ps later than that at the slow corner. The port budgets below
count from the top registers' mean arrival, so the chip's tree must clock the
neighbours' registers at that time. The top's slow view gives ``clk`` clock
tree path arcs of 297.0 to 366.5 ps, which is not this mean: read on the
final database without derates, the partition pins arrive from 303.4 ps
(``u_partition3/clk``), and the top's own registers at a mean of 658 ps and
at most 755 ps, so the arcs look like the insertion to the partition pins
alone. The view's setup, hold and clock-to-output arcs are measured from the
``clk`` port with the propagated tree, so timing against them holds; for
balancing, use the mean arrival given here, not the clock tree path arcs.
Why the timing model leaves the top's registers out of those arcs has not
been settled.

Port budgets
------------

Each budget is the time left outside the block in a cycle of the port's
clock, counted from the mean clock arrival at the block's registers (the
``at_mean_arrival`` reference of the SDC). A neighbour that drives an input
must bring it to the pin within the budget after that edge and must not
change it before the edge. An output reaches the pin the budget before the
next edge at the latest, which leaves the budget to the neighbour's wire and
setup, and the neighbour's hold requirement at the pin must be zero or less.
Every input was timed driven by a ``BUFx2_ASAP7_75t_R`` and every output with
a 5 fF load, so a longer wire needs a repeater near the pin on the chip's
side.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Clock
     - Outside the block
   * - ``fab0_*``, ``fab1_*``
     - ``clk``
     - 450 ps
   * - ``pch0_*`` to ``pch7_*``, ``ddr0_*`` to ``ddr3_*``
     - ``clk``
     - 400 ps, the controllers' and the queues' own share
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``tck``
     - 8,000 ps (1,000 ps in scan shift)
   * - ``ahb_*``
     - ``hclk``
     - 1,000 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of the period, which is 400 ps on the ``clk`` chains in
       functional timing and 4 ns in shift

In scan shift the fabric, pseudo-channel, DDR5 and AHB ports keep their
functional budgets. The resets are asynchronous. Each is bounded inside the
block to one period of its own clock from the pin, with no hold check, and
the chip may release it at any time.

Inside the block the top is each partition's neighbour. The partition's south
ports leave 550 ps outside it for the top's registers, wires and repeaters,
and its north ports 500 ps, which covers the neighbours' 400 ps and the top's
port buffer and wire. The assertion of ``rst_n`` reaches the partition's
credit outputs through one gate each. That path is bounded so that one
period covers it from the ``rst_n`` pin to the top register that takes the
credit, 500 ps of it inside the partition, and the bound adds back the mean
clock arrival from which the pin's input delay counts.

In the release run the partition met setup by 5.6 ps and hold by 5.2 ps in
every mode, and the top met them by 5.4 ps and 5.9 ps with the partitions as
their timing views. Flat timing of both netlists with both levels'
parasitics met every mode at both corners, by 5.4 ps of setup at the slow
corner and 2.5 ps of hold at the fast one. These are thin margins: a chip
that adds jitter beyond the uncertainty above, or clocks the block's
neighbours away from the mean arrival, eats into them first.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and any one of them may be asserted alone.

=============  =================================  =================================================
Reset          Low for at least                   After the release
=============  =================================  =================================================
``rst_n``      8 ``clk`` cycles, ``clk`` running  first request accepted at edge E265
``hresetn``    6 ``clk`` cycles                   AHB accesses taken after two ``hclk`` edges
``trst_n``     no minimum, ``tck`` not needed     TAP out of reset at the second rising ``tck`` edge
=============  =================================  =================================================

``rst_n`` reaches the core's flops at the third ``clk`` edge after it falls,
because the core takes it through a short pipeline behind the synchronizer,
and a shorter pulse could release the core while it still runs on its old
state. At power-up the pipeline registers are unknown until ``clk`` has run
that long. ``fabN_req_ready`` and every credit output are low from the
moment ``rst_n`` falls, without waiting for an edge. While the core is in
reset, an AHB access to a core register is answered with ERROR, ``ID``
answers, and the TAP's BIST register captures busy.

After the release the partitions initialize their tag banks and quarantine
tables before the fabric ports become ready. Counting E1 as the first ``clk``
edge after ``rst_n`` rises:

=====  =================================================================
Edge   Event
=====  =================================================================
E2     the synchronizer's output rises
E4     the reset leaves of both levels rise
E5     every core flop makes its first update, and initialization starts
E261   the last of the 256 row writes in each bank
E264   ``fabN_req_ready`` rises
E265   a request held valid across the release is accepted
=====  =================================================================

While ``hresetn`` is low, ``ahb_hreadyout`` is high and no access is taken.
For the two ``hclk`` edges after it rises ``ahb_hreadyout`` is low, so an
access started at once has its address phase held. ``trst_n`` puts the TAP
into Test-Logic-Reset at once, and the TAP leaves reset on the second rising
``tck`` edge after ``trst_n`` rises. ``jtag_tms`` must be held at 1 for those
two edges. Neither reset stops the core. ``hresetn`` must stay low for 6
``clk`` cycles so that an AHB access cut by it finishes on the core side
before a new one is raised. The bench holds ``hresetn`` low for 4.8 ``hclk``
cycles (12 ``clk`` cycles) or more and pulses ``trst_n`` for 1.5 ``tck``
periods with ``tck`` stopped, and shorter pulses have not been simulated.

The pseudo-channel controllers and the DDR5 writeback queue of each partition
must be reset by the same ``rst_n`` as the block. A core reset drops every
command, completion and credit on both sides, and each side then starts
again from its initial credit count (8 command credits and 4 completion
credits for each pseudo-channel, 8 writeback credits and 4 completion credits
for each DDR5 queue).

Pseudo-channel controllers
--------------------------

A controller serves exactly one pseudo-channel and every set of that
pseudo-channel, so each set's commands reach one controller. It must:

* execute the commands it receives in order, and return completions in that
  order for every command with ``cmd_cpl`` set;
* return a command credit for each command it takes out of its queue;
* for a command with ``cmd_evict`` set, read the way's old line out to the
  DDR5 writeback data path before the command writes the way;
* store ``cmd_poison`` and ``cmd_mask`` with a line written by ``WR``, and
  the fill's poison with a line written by ``MISS``;
* report in ``cpl_poison`` and ``cpl_mask`` only the poison of the data it
  read (HBM for ``RD``, DDR5 for ``MISS`` and ``UNC_RD``), including an
  uncorrectable error it found itself; the block adds what it knows;
* send a completion only while it holds a completion credit.

DDR5 writeback queue
--------------------

The queue pairs each writeback with the line data that the pseudo-channel read
out for it, and writes the line with the OR of the writeback's poison flag and
mask and those stored with the data read out of HBM, so that an HBM error on
a dirty line is not lost. It then reports the writeback on
``wbc`` with the line address, while it holds a completion credit. Writebacks
of different lines may be paired and reported in any order; those of one line
are paired with that line's readouts, and reported, in the order received,
since the block frees its oldest writeback of a line on each report. The
block holds reads and uncached writes of a line until the writebacks of that
line created before their verdict are reported, so the queue needs no ordering
of its own between writebacks and the pseudo-channels' DDR5 accesses of the
same line.

Firmware
--------

Firmware uses 32-bit, word-aligned AHB transfers only. Any other transfer,
to ``ID`` as well, is answered with ERROR and writes nothing. Firmware reads
``LOG_COUNT`` and pops the log after an interrupt of its own choosing (the
block has no interrupt output). A quarantined set stays quarantined until
``QCLEAR``, which releases the whole bucket of four sets. A write of ``OP``
while ``STATUS.OP_BUSY`` is 1 is ignored, so firmware waits for it to fall
before the next operation.

Before memory BIST, firmware clears ``CTRL.ENABLE``, waits for
``STATUS.IDLE``, runs ``FLUSH_ALL`` in each partition in turn and waits
until ``STATUS.FILL_PENDING``, ``STATUS.WB_PENDING`` and
``STATUS.DIRTY_ANY`` are 0. After BIST it sets ``CTRL.ENABLE`` again once
``STATUS.INIT_BUSY`` is 0. A dirty way whose tag has become uncorrectable is
never flushed or invalidated, because its line can't be named, so it keeps
``STATUS.DIRTY_ANY`` at 1 until the next core reset, and BIST can run only
after that reset.

Scan and test
-------------

The block has 20 scan chains, stitched after placement. The tester holds
these inputs in each mode:

=============  ===========  ===============  ==================================  ================================
Mode           ``scan_en``  ``test_mode``    Clocks                              Resets
=============  ===========  ===============  ==================================  ================================
functional     0            0                1.0, 2.5 and 20 ns                  as under Resets
scan shift     1            1                all three at 10 ns                  ``rst_n``, ``hresetn``,
                                                                                 ``trst_n`` held high
memory BIST    0            0                ``clk`` at 1.0 ns, ``hclk`` or      released, initialization done
                                             ``tck`` for the port used
=============  ===========  ===============  ==================================  ================================

In test mode the reset synchronizers pass their reset input straight
through and every clock gate is open. Each chain holds the flops of one clock:

================  ========  ==========================  =============================
Chains            Clock     Flops (release run)         Ports
================  ========  ==========================  =============================
0 to 15           ``clk``   2,994 or 2,995, all in the  south edge, under partition
                            partition                   ``n`` for chains 4n to 4n+3
16, 17            ``clk``   2,855 each                  west edge
18                ``hclk``  117                         west edge
19                ``tck``   72                          west edge
================  ========  ==========================  =============================

Chain ``4n+k`` runs through chain ``k`` of partition ``n``. Every stage
inverts, because the ``SDFH`` scan flop has only an inverted output, so a
chain with an odd number of flops delivers its pattern inverted. The flops
with an asynchronous reset (the three reset synchronizers, and the TAP
controller, its instruction register and its side of the crossing) are not
on any chain, nor is the first stage of any two-flop synchronizer. The
constraints time shift only. Capture (``test_mode`` at 1 with ``scan_en`` at
0) is not a timing mode, and the project generates no test patterns.
``scripts/scan_shift.py`` shifts a 64-bit signature through every chain of
the final netlists.

Memory BIST runs March C- on all 18 macros at the core clock, started either
by a write of ``BIST_CTRL`` or through the TAP (instruction ``BIST``, code
1000, with bit 31 of the shifted-in value set and the fail limit in bits
[7:0]). A start is refused while ``CTRL.ENABLE`` is 1, which is its reset
value, and the TAP cannot write it, so a tester that uses the TAP needs one
AHB write of ``CTRL`` after the release and the initialization. A run gives
each macro March C-'s 10N operations (2,560 for a 256-entry macro, 1,280 for a
128-entry one, all macros side by side) and is followed by the
initialization (about 270 cycles). In the release run's netlist simulation
(``scripts/bist_netlist.py``) a clean run took 3,020 ``clk`` cycles from the
AHB write that starts it to the poll that sees ``DONE``. A fail limit stops
the run once that many fails are counted, but operations already in flight
still report: with a stuck bit at every address from 0x80 of one macro, a
limit of 5 ended with a count of 10.
The result is read from ``BIST_STATUS`` or captured in the TAP's BIST
register, whose fields and the macro numbers are listed in the interface
document. The TAP's ``IDCODE`` is ``0x1DA7A0E1``.

What sign-off does not check
----------------------------

Sign-off judges the block with what the ASAP7 kit provides, and the kit lacks
several of the usual decks and rules. The chip's own checks must cover these:

* LVS. The kit has no LVS deck. Sign-off holds each cell's layout to its
  library's and traces the GDS's metal and vias to the cells' pins, supplies
  included, for opens, shorts, ports and wells. No device is extracted and
  nothing is compared at transistor level.
* DRC. The kit has no sign-off DRC deck either. Sign-off runs the flow's
  KLayout deck on sampled windows of 10 um, 45 of the partition's 225 and
  273 of the top's 1,365, and found no marker beyond the rules that stock
  blocks break in the release run. The other windows have not been checked.
* Antennas. The kit's technology LEF has no antenna rules, and the block's
  LEF has no antenna data on its pins, so the antenna check finds nothing
  because it has nothing to check.
* SRAMs. ``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeram_256x64``
  are placeholders. Their timing views are typical-only and the constraints
  derate them by 10% early and late, their power is the set figure above,
  and they have no layout, so their cells are empty in the GDS.
* Electromigration. ASAP7's technology LEF has no current density rules (no
  ``DCCURRENTDENSITY``), and sign-off does not judge current density. No
  check of our own reads the segment currents that sign-off's drop run
  writes.
* Drop is static only. No dynamic drop has been computed.

Hand-off views
--------------

``make handoff`` copies the views of both levels into
``build/handoff/tag_partition/`` and ``build/handoff/hbm_tag_ctrl/``, named
after the level. It builds whatever is out of date first, and refuses views
made from anything but the final database. The release run wrote the
hand-off described here, and ``make handoff-readback``
(``scripts/handoff_readback.py``) read it back: every LEF, Liberty view,
SPEF and SDC reads without a warning about unannotated nets or unmatched
objects, and each GDS loads with the LEF-defined layers, but the check fails
because the 18 SRAM instances' cells are empty in both GDS files (the kit
ships no layout for them), which ``signoff/pending`` keeps open.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - File
     - Contents
     - How to read it back
   * - ``LEVEL.gds``
     - The final DEF streamed by KLayout with the cells' own layouts
       (``flow/gds.py``). The top's holds the partition's layout. The SRAM
       cells are empty.
     - With the platform's layer map (``asap7.lyt``). The real SRAM layouts
       are merged under the same cell names.
   * - ``LEVEL.lef``
     - Abstract of the final database. The partition's leaves the top's M6
       stripes free, and the top's obstructs M1 to M9 over its outline.
     - After the kit's technology LEF. The top's supply connection is taken
       from ``flow/bumps.csv``.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS, TT and FF, written one corner a session from the
       final database and its SPEF (``flow/abstract.tcl``). The partition's
       checks are tabled over clock and data slews with the SDC's derates,
       and its clock tree arcs carry no derate, which the reader adds. The
       top's view has three clocks and keeps the timing model's own checks,
       at ideal slews and without derates.
     - With ``read_liberty``, for placement and early chip timing. Sign-off
       timing uses the netlists and SPEF instead.
   * - ``LEVEL.v``
     - Final netlist without supply pins. The one with them stays in
       ``build/flow/LEVEL/8_final_pg.v``.
     - Both levels' netlists with the standard cell and SRAM views, linked
       at ``hbm_tag_ctrl``. Taps, fill and decaps have no Liberty.
   * - ``LEVEL.spef``
     - Parasitics extracted from the final database with the platform's
       rules, one set for every corner.
     - The top's as it is, and the partition's once for each instance
       (``read_spef -path u_partitionN``), as ``scripts/flat_timing.tcl``
       does.
   * - ``LEVEL.sdc``
     - A copy of ``constraints/LEVEL.sdc``, which sources
       ``/opt/signoff/sdc.tcl`` for the mean clock arrival.
     - With ``SDC_MODE`` set to ``func``, ``shift`` or ``bist``, after
       ``set ::clock_tree_built 1`` so that the budgets count from the
       propagated clock's mean arrival. Its drivers and loads stand for the
       neighbours and give way to the chip's own.
