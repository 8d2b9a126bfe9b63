Specification
=============

Danangor-TAG is the tag controller of one HBM3 memory-side cache subsystem. It
looks up every fabric request in an on-die tag store, decides hit or miss, and
sends commands to two HBM pseudo-channel controllers per partition and to a
DDR5 writeback queue per partition. Line data never passes through the block.
An uncorrectable tag or data error poisons the line instead of stopping the
machine: the poison flag and its 8-bit chunk mask follow the line to the
requester and to DDR5, and the set is quarantined from new allocations until
firmware clears it.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The partition
``tag_partition`` is hardened once and placed four times (``u_partition0`` to
``u_partition3``). The top ``hbm_tag_ctrl`` holds the fabric ports, the
distributor, the response merge, the error log, the registers, the memory
BIST controller and the TAP. The ports and registers are given in the
interface document, which this document does not repeat.

Tag store
---------

A partition has 512 sets of four ways. A set is one row of a tag bank; the
two banks (256 x 128 macros) hold the sets of even and odd parity. Row address
is ``set[8:1]``. A way is 32 bits:

=========  =====================================================
Bits       Field
=========  =====================================================
[21:0]     tag
[22]       valid
[23]       poison
[31:24]    SEC-DED check bits over bits [23:0]
=========  =====================================================

The code is the (72,64) Hsiao code shortened to 24 data bits: weight-3
columns for the data bits and unit columns for the check bits. Data bit j has
the check column rotl8(0x07, j), rotl8(0x0B, j-8) or rotl8(0x15, j-16) for j in
0 to 7, 8 to 15 and 16 to 23; bit r of a column is check bit r. An all-zero
way is a valid codeword and reads as an invalid way. A way with a single-bit
error is corrected; a way with an uncorrectable error (UE) is neither a hit
nor a victim, and keeps its raw 32 bits on every later row write, so the
error stays visible until firmware invalidates the way. A dirty UE way is
never invalidated (see Errors).

Dirty bits are kept in a 512 x 4 flop array beside the banks, so a write hit
never writes a bank. Every bank write is a whole-row write, because the
macros have no write mask.

Partition pipeline
------------------

Counted in core-clock edges from the edge ``E`` at which a fabric port accepts
a request, an unloaded request (empty merge buffer, credits available, no bank
conflict) loads these registers:

====  =========  =============================================================
Edge  Level      Register loaded
====  =========  =============================================================
E     top        fabric port input register
E+1   top        distributor queue (partition select)
E+2   top        partition output register, arbitration between the two ports
E+3   partition  request input register at the south edge
E+4   partition  merge-buffer entry (match, link, poison merge)
E+5   partition  issue select: bank and table address registers
E+6   macros     tag bank and both tables read
E+7   partition  T1: raw ways, syndromes, table compares
E+8   partition  T2: corrected ways, four-way compare on the row as read
E+9   partition  T3: forwarding, compare on a forwarded row, verdict
E+10  partition  command register at the north edge, response queue, row encode
                 into the bank write register
E+11  macros     bank write
====  =========  =============================================================

The command is therefore on the pseudo-channel port in the cycle that starts
at edge ``E+10``: the unloaded latency is exactly 10 cycles, against the
architecture's bound of 11. There is no bypass of the merge buffer. The tag
path of edges E+6 to E+9 (SRAM read, SEC-DED decode, compare, poison and
quarantine check) has three stages and no more; T3 is the longest.

Merge buffer
~~~~~~~~~~~~

The merge buffer has 16 entries (a parameter between 16 and 32). Every
request takes an entry, and the top holds one credit per entry. In the
insertion cycle the new line address is compared with every valid entry. A
match links the new entry behind the youngest entry of that line, and the new
entry takes the poison and mask of the nearest write ahead of it in that
chain, also when that write has already issued, because a full-line write
replaces the line's poison. Match, link and
poison merge complete in that one cycle, so back-to-back requests to one line
see each other's poison.

Issue select picks, each cycle, the oldest entry whose bank is free and for
which every resource its verdict may need is reserved (a command slot, a
response slot, a completion tracker entry and a writeback slot). Event slots
are not reserved, so an error event can be dropped (see Errors). Poison
updates and firmware operations take no tracker entry and do not wait for
one: with all 64 entries waiting on poisoned completions, the updates that
free them must still issue. They issue only while each pseudo-channel's
command queue and the writeback tracker have room for every operation in the
pipeline, so a ``QCLEAR`` waits while 16 writebacks wait for their reports. Oldest-first keeps the entries of one line, and of one set, in arrival
order. A bank is busy in the cycle its write register drives it. An entry is
freed, and its credit returned, when it issues.

Forwarding
~~~~~~~~~~

Any operation that changes a row writes it two edges after its verdict. The
tables are written one edge earlier (E+10), so a table-only write needs no
hold: the one operation that reads a table on its write edge, issued four
cycles later, takes the new contents from the history register in T2. An
operation that reads the same set up to four cycles later has read the old
row. Four older operations can therefore hold a newer row. Those two to four
cycles older are in the verdict register, the write register and the history
register when an operation is in T2, so T2 replaces its row with the youngest
of them that matches its set; T3 then compares the set with the verdict
register (one cycle older) and redoes the compare on a forwarded row. An operation five cycles younger cannot exist, because the bank was
busy with the write in its read cycle. A forwarded row carries a per-way UE
flag. The tables have the same forwarding of their own writes, over their
occupancy flops as well.

Verdict
-------

A lookup hits when a valid, correctable way holds its tag.

Read hit
    ``RD`` to the set's pseudo-channel, with a completion. The response is
    sent when the completion arrives.

Write hit
    ``WR`` to the way; the dirty bit is set. The tag's poison bit is written
    only when it changes. The line's record is updated on every poisoned write
    (inserted or given the new mask) and cleared when a clean write replaces a
    poisoned line. The response is sent at once.

Miss in a set that is not quarantined
    The victim is the first invalid way with no fill outstanding. Otherwise
    it is the first valid, correctable way with no fill outstanding at or
    after the partition's round-robin pointer, in cyclic order, and the
    pointer moves to the way after the victim. The pointer is shared by all
    sets, starts at way 0 and does not move when an invalid way is taken. UE
    ways are never victims. A read miss sends
    ``MISS`` and takes a tracker entry for its fill. A write miss allocates the
    line dirty with the write's poison, sends ``WR`` and is answered at once.
    A dirty victim sets ``cmd_evict`` and sends a writeback to ``ddr`` with its
    poison and mask. A clean poisoned victim's record is cleared.

Uncached
    The request is served without allocation (``UNC_RD`` with a completion,
    or ``UNC_WR`` answered at once) when the set is quarantined or every
    allocatable way has a fill outstanding.

Completion tracker
~~~~~~~~~~~~~~~~~~

Every command that wants a completion (``RD``, ``MISS``, ``UNC_RD``) takes one
of 64 tracker entries, whose index is the command's ``cmd_tag``. An entry
holds the requester's port and id, the set, way and tag, the poison the
partition knew at the verdict, and an ``overwritten`` flag. A write hit or an
allocation to a way sets ``overwritten`` on every entry of that set and way.
A completion answers the requester with the OR of the known and the returned
poison. The returned poison is new when it is set and either the known poison
is clear or the returned mask has a chunk outside the known mask. A line that
was written or filled poisoned therefore reads back poisoned without counting
as a new error, while the partition still knows that poison (in the merge
chain, the tag or the record). Once it has dropped it, after an uncached
poisoned write or once an evicted poisoned line's writeback is reported, the
returned poison of a read counts as new: ``DATA_POISON`` is logged and the set
quarantined. A completion without new poison frees its entry at once. A
completion with new poison goes through the tag pipeline as a poison update
and frees its entry when its row is written. The update reads the
``overwritten`` flag at its own verdict, including the marks of operations
still ahead of it in the pipeline, so a write hit that lands between the
completion and the update is seen:

* for ``RD`` and ``MISS``, if the entry is not overwritten and the way is
  valid, correctable and still holds the tag, the tag's poison bit is set and
  the line's record is inserted or given the mask of the response (known ORed
  with returned), unless the bucket holds another line's record;
* in every case the set is quarantined and a ``DATA_POISON`` event is logged.

A hit on a way whose fill is outstanding needs no special case: its ``RD``
runs behind the ``MISS`` in the pseudo-channel and completes with the poison
of the filled data.

Writeback ordering
~~~~~~~~~~~~~~~~~~

A dirty victim's data is read out of HBM by the command that overwrites it
(``cmd_evict``), which the pseudo-channel runs before the overwrite. The
partition tracks every writeback from its verdict until ``wbc`` reports it,
in a 16-entry writeback tracker. A ``MISS``, ``UNC_RD`` or ``UNC_WR`` waits at
the head of its command queue while a writeback of its line that was already
outstanding at its own verdict is in the writeback tracker, so DDR5 serves it
only after that writeback has landed. A writeback created later does not hold
it: an ``UNC_WR`` of line X waiting for a credit, followed by a write that
evicts a dirty X from the same set, would otherwise wait for a writeback that
is itself queued behind it. The pseudo-channel's own
commands are in order, so nothing waits for HBM.

Several writebacks of one line can be outstanding at once, and DDR5 reports
them in the order it received them, which is their order of allocation. A
``wbc`` therefore frees the oldest tracker entry of its line, found from an
age bit kept for each pair of entries. A command held for an older writeback
is released by that writeback's own report, while a younger one of the same
line (whose readout may sit behind the held command) keeps its entry.

Poison-pending and quarantine tables
------------------------------------

Both tables are 128 x 64 register files, read for every lookup in the same
cycle as the tag row, and indexed by the bucket ``set[6:0]``. Every set of a
bucket and all of their ways share it, so the row read with the lookup already
holds every record a victim can have.

A poison-pending record is (local line address, chunk mask); its valid bit
lives in 128 occupancy flops. A bucket holds one record, so a record is kept
for a poisoned line only while its bucket has room: while the line is cached,
and for a poisoned dirty line that is evicted until DDR5 reports its
writeback. It is cleared when a clean write replaces
the line, when a clean poisoned line is evicted or invalidated, or when the
last writeback of an evicted line is reported and the line has not been
cached again. A flush leaves the line cached, so its record stays. A poisoned
line whose bucket holds no record of its own (empty, or another line's) reads
with mask ``0xFF``. A poisoned write that hits or allocates inserts or
replaces the record of its line when the bucket is empty or already holds
that line. An uncached write, poisoned or clean, clears its line's record,
because DDR5 then holds the line's poison, and a later uncached read must not
be answered with the old record's poison.

Every row write re-encodes each correctable way, so a single-bit error in any
way of the row is scrubbed by it. ``INJECT`` inverts bits of the stored word
of one way, and its inversions add up until the way is rewritten. Firmware
operations never quarantine a set.

A quarantine bucket holds two slots of (valid, set index) and an overflow bit
that quarantines all four sets of the bucket. A set is quarantined when a
lookup finds a UE way in it or when a completion for it returns poisoned
data. ``QCLEAR`` clears the whole bucket.

Errors
------

A single-bit tag error is corrected for the lookup, the row is rewritten
(scrub) and a ``TAG_CE`` event is logged. Every lookup that finds a UE way
quarantines the set and logs ``TAG_UE``. When no other way hits cleanly, a
read is also poisoned with mask ``0xFF`` and, the set being quarantined,
served uncached. A write in that case is served uncached with its own poison,
since it replaces the line. A lookup logs one event at most: ``TAG_UE`` for
its lowest uncorrectable way if it has one, otherwise ``TAG_CE`` for its
lowest corrected way; the other corrected ways are scrubbed by the same row
write without an event. ``FLUSH_WAY``, ``INVAL_WAY`` and ``INJECT`` also scrub
a corrected way (other than the way an ``INJECT`` names) and log ``TAG_CE``
for it. No firmware operation logs ``TAG_UE``. Poison updates and ``QCLEAR``
log no tag event, and a poison update that sets a way's poison bit rewrites
the row, which scrubs its corrected ways without an event.

The tag of a UE way is unknown, so nothing can name its line. A clean UE way
holds nothing that DDR5 lacks, and ``INVAL_WAY`` makes it invalid without a
writeback. A dirty UE way holds the only copy of its line's last write, so
``FLUSH_WAY``, ``FLUSH_ALL`` and ``INVAL_WAY`` all leave it as it is, with its
dirty bit, and it stays until the next reset. Every later lookup of the set
then finds it: a read of any line that does not hit another way is answered
poisoned with mask ``0xFF`` through ``UNC_RD``, a write miss is served by
``UNC_WR``, and the set is quarantined again after each ``QCLEAR``. The lost
line is thereby never returned unflagged from DDR5's older copy. While the
way is kept, ``STATUS.DIRTY_ANY`` stays set and a BIST start is refused with
the dirty reason.

Events go into a 4-entry queue towards the top. An event that finds the queue
full is dropped and counted.

Top
---

The distributor has a queue for each fabric port and partition (virtual output
queues), so a port stalled on one busy partition still feeds the others.
Each partition takes one request a cycle, chosen round-robin between the two
ports. The response merge serves each fabric port from the four partitions
round-robin.

The error log takes events from the four partitions round-robin into a
512-entry circular log in two 256 x 64 SRAMs, even entries in one and odd in
the other.

The registers, the BIST controller and the error log stand at the west end of
the top, up to about 500 um from the far partition. Their buses to the
partitions (firmware operations, initialization and BIST) therefore pass a
port stage under each partition's south edge (``u_port_stage0`` to
``u_port_stage3``), which registers them on the way out and the BIST fail
bits on the way back. A firmware operation reaches its partition two cycles
after the ``OP`` write, and its partition's busy flag is seen at the
registers up to six cycles after it. The registers therefore count an
accepted ``OP`` as busy for five cycles themselves, and ``STATUS.OP_BUSY``,
the gate on the next ``OP`` write and the BIST start's idle check all see it
from the cycle after the write.

The core reset leaves its synchronizer as ``core_rst_n`` and reaches the
top's registers through two register stages without reset: a root register
beside the synchronizer, and one leaf for each region (the distributor and
fabric ports, the response merge, the error log with its SRAM collars, the
registers with BIST and status, and one in each port stage). The partitions
take ``core_rst_n`` itself and pipeline it to the same depth, so every
register of both levels leaves reset on the same edge. ``core_rst_n`` also
drives the few gates that must act at once, namely the fabric ``ready`` and
response ``valid`` outputs and the partitions' credit outputs. A register keeps
its reset when some reader uses it without a valid bit that is itself reset.
Payload (addresses, ids, masks, data and the BIST pattern and inject bits)
has none.

Registers that control the core are in the ``clk`` domain and are reached from
``hclk`` through a four-phase handshake whose data holding register has no
reset. The AHB and TAP sides learn that the core is in reset from a flag that
is set as soon as ``core_rst_n`` falls and cleared when the registers' reset
leaf releases them. The TAP's controller, instruction register and its side
of its own handshake into ``clk`` use asynchronously reset flops, driven by a
reset synchronizer on ``tck``. ``trst_n`` therefore resets them without
``tck``, and they leave reset on the second rising edge of ``tck`` after it
rises. These flops and the synchronizer are kept out of the scan chains.

Memory BIST
~~~~~~~~~~~

The BIST controller runs in ``clk`` and broadcasts one operation a cycle over
registered buses to a collar at every macro. Each collar compares a read with
the expected word and returns a fail bit exactly three cycles after it took
the operation, so the controller names the failing address from a delay line
of the addresses it sent. On the way to a partition macro an operation passes
the port stage, the partition's input register and the collar's own op
register, and its fail bit comes back through the partition's output register
and the port stage. The log SRAMs' collars get the same four registers beside
the controller, so every fail bit is taken nine cycles after its operation
left the bus register. A fail count that meets the limit is seen two cycles
after that, so up to eleven further operations have started by then, and the
controller ends the run eleven cycles after its last operation. March C- takes
10 operations per address, about 2,600 cycles with the pipeline. After the run, the partitions repeat their
reset-time initialization and the log is cleared, then the ``BIST`` event is
logged.

Clocks, resets and modes
------------------------

=========  ========  ======================================================
Clock      Period    Notes
=========  ========  ======================================================
``clk``    1.0 ns    core; 30 ps setup and 10 ps hold uncertainty
``hclk``   2.5 ns    AHB-Lite, asynchronous to ``clk``
``tck``    20 ns     TAP, asynchronous; ``jtag_tdo`` launches on the falling edge
=========  ========  ======================================================

ASAP7 has no scan flop with an asynchronous reset, so only the reset
synchronizers, the TAP controller and the request side of each register
crossing (the AHB's and the TAP's) use asynchronously reset flops. Every other flop that has a reset takes it
synchronously.

The core reset ``rst_n`` is synchronized once, in the top. The synchronizer's
output ``core_rst_n`` is asserted with ``rst_n`` and released on a ``clk``
edge. A single reset net that reaches every reset flop of a level within one
cycle needs a large buffer tree, so ``core_rst_n`` is pipelined to a depth of
two registers at both levels. The first register
stands beside its source and feeds one leaf register per region, and each
region's flops take their reset from their own leaf and nothing else. In the
top the first register is ``reset_root_q``, next to the synchronizer, and its
leaves serve the fabric ports with the distributor, the response merge, the
error log with its SRAM collars, and the registers with the BIST controller
and the partition status. Each partition's port stage has one more, placed
with the stage under its partition. In the partition the ``rst_n`` port feeds
``reset_edge_q`` at the south pin, whose leaves are:

=====================  ===========================================================
Leaf                   Flops it resets
=====================  ===========================================================
``reset_south_q``      south input and output registers, response and event queues
``reset_core_q``       tag core, with the merge buffer, issue select, tag pipeline,
                       collars, occupancy and pin flags, dirty bits and
                       initialization
``reset_tracker_q``    completion tracker, completion input, special-operation
                       sequencer
``reset_north_q``      north input registers, command issue, writeback tracker
=====================  ===========================================================

The pipeline registers have no reset and are ordinary scan flops. The
``test_mode`` bypass stays at the synchronizer. Counting from E1, the first
``clk`` edge after ``rst_n`` rises at the block's pin, ``core_rst_n`` rises
after E2, the first stage after E3 and the leaves after E4. Every functional
``clk`` flop of both levels therefore makes its first update at E5, and it
sees the assertion two edges late as well. The top's credit counters, which start
full at the merge-buffer depth, and the partitions' input registers leave
reset on the same edge, so no request or credit is lost.

Only state whose value matters after reset is reset. A flop keeps its reset
unless every reader qualifies it by a valid bit that is itself reset. Valid
bits, pointers, state machines, counters, credits, occupancy, status and
control registers keep it. So do the write enables that drive the SRAMs'
``ce`` and ``we`` pins, the round-robin pointers, the valid field of a packed
stage register and every clock-gate enable, since an unknown enable gives an
unknown gated clock. The ``bist_fail`` stages keep it because the BIST
controller adds them into its count every cycle, even when idle, and so do the
``cfg_op_valid``, ``bist_active`` and ``bist_valid`` stages. Payload has no
reset. That covers addresses, ids, masks, data, tags, the fields of pipeline
stages and the storage of queues, so an output qualified by a valid bit can
carry unknown payload while the valid bit is low.

Outputs that must drop the moment ``rst_n`` falls do not wait for the
pipeline. The distributor gates ``fabN_req_ready`` with ``core_rst_n``, and
the partition gates its credit outputs (``req_credit``, ``pch0_cpl_credit``,
``pch1_cpl_credit`` and ``ddr_wbc_credit``) with its ``rst_n`` port, which
carries ``core_rst_n`` unpipelined. Each is a single gate, and inside the
partition the ``rst_n`` port drives only these gates and ``reset_edge_q``.
``core_reset_state``, which the AHB and TAP sides read, is asserted with
``core_rst_n`` and released with the registers' leaf.

``rst_n`` must stay low for at least 8 ``clk`` cycles with ``clk`` running.
The reset reaches the flops at the third edge after ``rst_n`` falls. A
shorter pulse could release ``core_rst_n``, and the gates with it, while the
core still runs on its old state and the neighbours are already out of reset.
At power-up the pipeline registers are unknown until ``clk`` has run that
long.

After the release the partitions initialize their tag banks and quarantine
tables before the fabric ports become ready. A request held valid on a fabric
port from before the release is accepted at edge E265:

=====  ======================================================================
Edge   Event
=====  ======================================================================
E2     ``core_rst_n`` rises after the synchronizer's two edges
E4     the leaves rise after the two pipeline stages
E5     the initialization sequencer goes from DRAIN to WRITE (pipeline empty)
E261   the last of the 256 row writes, and initialization is no longer busy
E262   the partition's ``stat_init_busy`` falls
E263   the top's partition status follows
E264   the distributor's ready register rises, so ``fabN_req_ready`` is high
E265   the held request is accepted
=====  ======================================================================

The timing modes are ``func``, ``shift`` (scan shift, every clock at 10 ns,
``scan_en`` and ``test_mode`` set by case analysis) and ``bist`` (at 1.0 ns,
with the collars set to BIST by case analysis).

Floorplan
---------

The partition is square. Its core is sized for 52% utilization (standard
cells with their scan flops, taps and macros over the core) from the area
that synthesis and the scan swap give, rounded up to 1.08 um, and was fixed
at RTL freeze at 146.88 um (die 149.04 um with a 1.08 um margin). The two tag
banks stand upright either side of a 20 um central column that holds the tag
pipeline, their pins facing it, and the two tables stand outboard of them,
pins facing inwards. Rows stop 2 um short of every macro. Requests, responses,
events, BIST and scan enter on the south edge with the clock and reset in its
middle, and the pseudo-channel and DDR5 ports leave on the north edge, each
group above the third of the partition that serves it. The port registers
stand where placement puts them; the interface gives the budgets that allow it
and the runs that moved them to the pins.

The top is 642.168 by 204.660 um (3.1:1). The four partitions stand in a row
along the north, each on a 0.432 um grid so that its pins meet the top's M5
tracks, with 11.664 um channels between them and an 8.1 um strip above them
for the north port buffers. The 45.36 um strip along the south holds the
top's own logic, with each partition's port stage in a 5.4 um strip right under
that partition, and the two log SRAMs stand upright at its west end, facing
each other across a 13 um channel that holds their read and write logic (the
even bank mirrored). Turned R270 with their pins facing north, as first
planned, one corner pin had no access point for the router. Fabric ports, ``clk`` and ``rst_n`` sit in the
middle of the south edge, AHB, TAP, the other clocks and resets and the scan
ports of the top's own chains on the west edge, and each partition's
pseudo-channel and DDR5 ports on the north edge above it.

Partitions route M2 to M6 and the top M2 to M7. Over each partition the top
keeps one third of the M6 tracks as a 1.9 um stripe in every 5.4 um strap
pitch, midway between the partition's own M6 straps, for its buses to the far
partitions. A stripe of exactly a third (1.8 um) left 32.0% of the tracks whole,
since a track on its edge lies only partly inside it.

Power grid
----------

The bumps stand on a 50 um pitch over the whole outline, VDD and VSS in a
checkerboard, with 16 um pads (``flow/bumps.csv``, written by
``scripts/bumps.py`` from the top's floorplan). The static drop limit of 3%
per rail at 1.25 times the all-miss workload's power is shared as 0.5% inside
a partition and 1.9% from the bumps to the partition pins, at the workload's
power. The grid below is derived at 1.25 times the power (0.625% and 2.375%,
4.4 and 16.6 mV of 0.7 V), with sign-off's resistances (0.40 ohm a square on
M7 to M9, 0.38 on M6, 0.46 on M5; 8.2 ohm a cut on V6 and V7, 6.3 on V8,
11.8 on V4 and V5, 17.2 on V1 to V3) and its sources, points on the M9
straps under each pad.

Current of each bump, at 1.25 times the workload's power (partition 47.2 mW,
top 215.1 mW with its partitions):

======================  ==========  ===================================
Where                   Current     Bumps of each rail
======================  ==========  ===================================
one partition           84.3 mA     4 (partitions 0 and 3) or 5 over it:
                                    21.1 mA a bump at worst
top's own logic, SRAMs  47.0 mA     about 8.5 bump squares of 5,000 um2:
                                    5.5 mA a bump
whole block             384 mA      26: 14.8 mA a bump on average
======================  ==========  ===================================

The first grid (M8 and M9 straps of 2 um every 20 um a rail, M7 0.544 um
every 10.8 um) gave each pad one M9 strap of its net, met by one M8 strap
of its net in 20 um, so each bump fed the mesh at nearly one point: about
1.8 ohm from a pad to a partition's pins, 5.6% at 1.25 times the power.
The partition dropped 1.17%, at rails fed from one side where rows end
beside an SRAM's halo (the M5 strap nearest the row end lay in the halo) and
at the SRAMs themselves, fed through one 0.12 um M5 strap with two-cut vias.

Drop budget at 1.25 times the power, for the worst bump (21.1 mA) and
inside a partition, and the layer sized from it:

=========  ========  ==========================================================
Level      Budget    Size
=========  ========  ==========================================================
M9         2.0 mV    2 um straps, VDD and VSS every 6.25 um (an eighth of the
                     bump pitch, 1.125 um apart), placed so that each pad
                     covers three straps of its net (two whole); 1.25 ohm a
                     square for each rail along y
V8         0.3 mV    17 x 18 cuts (pitch 0.114 um) at each 2 x 2 um crossing
M8         3.0 mV    2 um straps (the kit's MAXWIDTH), VDD and VSS every
                     6.25 um; 1.25 ohm a square for each rail along x
V7         0.5 mV    26 x 7 cuts (pitch 0.078 um) at each M7 and M8 crossing
M7         3.0 mV    0.544 um straps (the width table's widest), VDD and VSS
                     every 5.4 um, 2.7 um apart; 4.0 ohm a square for each
                     rail, fed from M8 every 6.25 um
V6         2.0 mV    2 x 3 cuts (pitch 0.34 by 0.08 um) at each crossing of M7
                     with a partition's M6 pin, one every 5.4 x 5.4 um2 a rail
bumps to   10.8 mV   against 16.6 mV (2.375%); the rest is left to the
pins                 neighbouring bumps' share and the die edges
V5, M5     1.5 mV    partition: 0.12 um M5 straps, VDD and VSS every 5.4 um
V4 to V2   1.0 mV    two or three cuts at each rail crossing
M1, M2     1.5 mV    rails; no rail end further than 2.7 um from a strap
SRAM feed  (1.5 mV)  0.6 um M5 straps over each SRAM, VDD and VSS every
                     5.4 um, ten-cut vias to its M4 pins and to M6
=========  ========  ==========================================================

Layers, partition and top:

================  =========================================================
Layer             Partition and top
================  =========================================================
M1, M2            rails on every row
M4 (partition)    a ring round each SRAM, 1.6 um from its north and south
                  edges, inside the halo
M5                0.12 um straps, VDD and VSS every 5.4 um, stopping 1.7 um
                  from an SRAM's north and south edges; in the partition
                  also 0.6 um straps over each SRAM every 5.4 um (offset
                  1.2 um, clear of its edges), and the ring's sides 2.1 um
                  from the SRAM's east and west edges, over the ends of the
                  rows beside it, joined to their rails
M6                0.288 um straps on the same pitch; the partition's block
                  pins
M7 (top)          0.544 um straps, VDD and VSS every 5.4 um, over the whole
                  die and onto the partitions' M6 pins
M8, M9 (top)      2 um straps, VDD and VSS every 6.25 um, M9 placed against
                  the bump columns
================  =========================================================

SRAM supply pins are M4 straps, reached from the M5 straps above them in the
partition and at the top. No strap over an SRAM may cross its edge: its vias
would land on the SRAM's M4 stripes, which end 48 nm inside the edge, and leave
M4 stubs that the top's DRC deck rejects once the SRAM is inside a partition's
GDS rather than a black box.

The rows level with a table SRAM's north and south halo end at its side halo,
where the ring's M5 sides can't reach their last rails (those stop at the ring's
M4 corners). Those rows are cut over the 6 um channel between the table's halo
and its bank's, so no rail end there is fed from one side only. The core straps
stop 1.7 um rather than 2 um from an SRAM, because at 2 um they ended 35 nm short
of the first full row's rail above a table. Vias between M6 and M7 use a cut pitch of 0.34 by
0.08 um and between M8 and M9 one of 0.114 um, for the kit's spacing rules.

Tracks taken by the grid (tracks whose wire would break the spacing to a
strap): in the partition, M5 8.9% outside the SRAMs and 29% over them (the
ring adds 10 tracks on each long side of an SRAM, along its height), M6
15.7%, with 35.6% of the M6 tracks left to the top in its stripes as before.
At the top, M7 27% (13% before); the routed top's signals use 18 to 24 of the
2,329 M7 tracks over a partition (under 1%), 38 of 10,034 in the strip and
none in the channels (``scripts/m7_tracks.py``), so about 72% of M7 is left.
M8 and M9 carry only power: 64% of each is strap.

Checked on copies of the first pass's final databases with the grid rebuilt
(``scripts/pdn_study.tcl``, sign-off's method, 1.25 times the power): the
partition drops 0.42% on VDD, its worst point now the table SRAMs' node
(1.17% before); the bumps to the partition pins drop 1.95% on VDD and 1.83%
on VSS against 2.375% (5.62% and 5.17% before), worst at the pins of
partitions 1 and 3, so 2.37% in all on VDD against 3%.

Clock trees
-----------

Each level builds its own tree with LVT buffers (``BUFx4`` to ``BUFx12``),
estimated on M5. The tree builder treats the clock gates of the partition,
and the partitions at the top, as sinks with an insertion delay of their own,
and puts the registers that hang directly on the clock behind a chain of
delay buffers to meet them. The chain overshoots, so ``flow/cts.tcl`` cuts it
back to the measured difference between the two groups' mean arrivals. A
partition counts with the mean of its timing view's clock tree path, so that
the top's registers and the partitions' registers are clocked together and
the port budgets hold across the boundary. The chain can only be cut back, and
in the full run of ``runs/signoff-run.rst`` the partitions' registers were
clocked 34 to 53 ps after the top's at the slow corner. The port budgets count
from the top's own registers (sign-off's reference with the views, and flat
timing's), and ``scripts/flat_timing.py`` reports each partition's difference. SRAM clock pins are taken off the
clock before the tree is built and each SRAM gets a clock buffer of its own
beside the nearest leaf of the register tree afterwards. Leaf clusters hold at
most 20 sinks within 40 um, clock wires over 60 um get a buffer, and the nets
held by case analysis in the functional mode (test mode, scan enable) are
buffered in groups of at most 16 nearby loads.

The tree builder does not cluster the leaves behind a clock gate, and the
router takes most leaf nets to about twice their Steiner length. In the
second pass's routed partition a tracker entry's last buffer drove ten
registers spread over 50 by 28 um through 228 um of wire, 185 ps of clock slew
at the slow corner against the 60 ps that sign-off allows at the typical one.
So every clock net whose driver and loads spread over more than 35 um is split
at the tree stage into groups within 20 um, each behind a ``BUFx4`` at its
centre, and the ECO splits any leaf still over 55 ps at the slow corner into
groups within 15 um.

The dirty array's eight-set clock gates, 64 of them, are what the register tree
waits for. With one gate per set (512 gates) the partition's register tree hung
behind six delay buffers; with eight sets a gate it hangs behind two, and the
gates are reached 65 to 85 ps earlier (tree stage of the current RTL against the
first pass's).

Scan
----

Scan is inserted into the placed netlist of each level, not the RTL. After the
floorplan every ``DFFHQN`` flop becomes the ``SDFH`` scan flop of the same
drive, and after global placement the flops are stitched by location
(``flow/scan.tcl``). ``SDFH`` has only an inverted output, so each stage of a
chain inverts. A chain runs away from its ports through one half of a band of
flops and returns through the other half, so both of its ends lie near the
edge that carries its ports. Each chain holds the flops of one clock.

In the partition the chains are stitched again once the tree is built, in the
tree's order: each leaf's flops stay together, and the walk takes the latest
branch first, so that a link never runs from an early clock to a late one. A
shift link joins two flops with no logic between, so its hold slack is the
clock-to-Q (33 ps at FF) less the hold time, the uncertainty and the skew
between the two leaves. Stitched by location, 82% of the links joined flops on
different leaves, and the derate on their unshared clock paths broke them: the
first pass's hold repair found 9,479 of 11,971 endpoints violating and added
10,379 delay cells. In the tree's order the tree stage ends with 2,493. The
ports and chain lengths stay as stitched at placement.

Flops with an asynchronous reset have no scan twin in ASAP7 and stay off the
chains: the reset synchronizers, the TAP controller and its instruction
register, and the request side of each register crossing (the AHB's and the
TAP's). The first stage of every
two-flop synchronizer is left off as well, so that no chain ends on one.

=================  ======  =========  =============================================
Level              Chains  Clock      Flops and ports
=================  ======  =========  =============================================
``tag_partition``  4       ``clk``    2,992 or 2,993 flops each; ``scan_in[3:0]``,
                                      ``scan_out[3:0]`` on the south edge
``hbm_tag_ctrl``   16      ``clk``    ``scan_in[4p+k]`` through partition ``p``'s
                                      chain ``k`` to ``scan_out[4p+k]``, ports on the
                                      south edge below the partition
``hbm_tag_ctrl``   2       ``clk``    the top's own flops, chains 16 and 17
``hbm_tag_ctrl``   1       ``hclk``   chain 18
``hbm_tag_ctrl``   1       ``tck``    chain 19; ports of chains 16 to 19 on the
                                      west edge
=================  ======  =========  =============================================

Shift runs every clock at 10 ns with ``scan_en`` and ``test_mode`` at 1.
``scripts/check_scan.py`` traces every chain in a database and
``scripts/scan_shift.py`` shifts a pattern through each chain of the final
netlists.

RTL freeze
----------

The RTL was frozen after the deadlock fix (commit 8e576d1). The partition
outline is fixed at 146.88 um of core (``PARTITION_CORE_UM``) and the top's at
642.168 by 204.660 um of die, which follows from it. From freeze on, an RTL
change needs a reason from a report, a review or a failing test.

We first read the first full pass (recorded in the runs folder's first-pass
record) as calling for no RTL change, since most of its misses are physical.
That reading was wrong at the boundary: flat timing of both levels failed by
218 ps into partition 3, and sign-off's crossings and structure items failed on
the design itself. The changes made after freeze are these. All but the dirty
array's were reviewed before they were built (the design review's section on
changes after freeze); the dirty array's came later, from the clock tree's cell
count, and the two fixes after release 1.0 (the last two rows) came from failing
tests; these three have had no separate review.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Change
     - Reason
     - Covered by
   * - Port stage under each partition at the top (firmware operation,
       initialization and BIST buses out, fail bits back); BIST fail
       latency 9, run-end wait 11, matching log collar stages
     - flat timing: -218.3 ps from ``cfg_op_way[1]`` into partition 3, -78 ps
       into partition 2; the top's sign-off: -62.2 ps on ``bist_addr[6]``
     - bench ``test=bist``, ``test=pipeline``; flat timing
   * - OP write holds ``OP_BUSY`` for five cycles (``op_pending``), also
       counted as not idle for a BIST start
     - review R3-5 and R3-6: the port stage widens the window in which
       ``OP_BUSY`` reads 0 after an accepted write
     - bench ``test=errors,firmware``
   * - Firmware operation captured at the partition's edge
     - the plan registers every partition port at the edge; the capture
       registers sat inside the operation sequencer
     - bench ``test=errors,firmware``; unit bench ``test_firmware_fields``
   * - Reset sampled at the partition's south pin and at the top's
       synchronizer, and distributed through region leaves two edges later;
       payload whose readers check a reset valid loses its reset
     - the first pass's partition placed 3,468 buffers, largely on ``rst_n``,
       and its worst paths at global route ran under ``rst_n``'s 450 ps bound;
       the top's reset synchronizer missed the slew limit (0.465 ns)
     - bench ``test=resets`` (first request at edge 265, mid-traffic reset);
       ``scripts/four_state_reset.py``
   * - Dirty array: eight sets share a clock gate
     - the first pass's tree put three ``BUFx12`` under each of the 512
       per-set gates (1,536 in all), and their test enable (fanout 512)
       missed the slew limit (0.355 ns)
     - bench; unit bench of the tag core
   * - TAP reset through a synchronizer on ``tck``
     - sign-off's crossings item: ``trst_n`` was released with no
       synchronizer
     - bench ``test=tap_reset``, ``test=resets``
   * - Sub-word and unaligned AHB transfers get the ERROR response
     - sign-off's structure item: ``HADDR[1:0]`` and ``HSIZE`` were unread,
       so a byte write wrote the whole word
     - bench ``test=ahb_transfers``
   * - Writeback tracker frees the oldest entry of a line on ``wbc`` (age
       bit for each pair of entries)
     - a failing test after release 1.0: a command held for the older of two
       writebacks of its line waited for the higher-numbered entry, and the
       report freed the younger one's, so the pseudo-channel hung
     - bench ``test=writeback_order``
   * - ``INVAL_WAY`` leaves a dirty uncorrectable way
     - a failing test after release 1.0: invalidating it and clearing the
       quarantine let a read get DDR5's older copy of the line with no poison
     - bench ``test=errors,firmware``; reference vectors; unit bench of the
       tag core

Sizes
-----

The merge-buffer depth was set after the first synthesis to come nearest the
partition's estimate of 24,000 cells. Flow synthesis of the partition gave
42,789 cells at depth 16, 45,386 at 24 and 47,388 at 32
(``scripts/synth_depths.py``), so the depth is 16. Even so the partition is
78% over its estimate, and the planned size is corrected to 43,000 cells. The
largest contributors are the 64-entry completion tracker, the 2,048-bit
dirty array and the forwarding paths, none of which the first estimate
counted. The workload and hit runs reach 2.0 and 1.0 requests a cycle at
depths 16 and 32 alike (``scripts/throughput_depths.py``).

==================  ==============================  ==========================
Level               Cells (estimate)                Macros
==================  ==============================  ==========================
``tag_partition``   24,000                          2 x ``fakeram_256x128``,
                                                    2 x ``fakeregfile_128x64``
``hbm_tag_ctrl``    14,000 of its own               2 x ``fakeram_256x64``
whole               110,000                         18
==================  ==============================  ==========================

Where the cells go
~~~~~~~~~~~~~~~~~~

The flow synthesizes each level flat. After the changes that followed freeze
it gives 46,532 cells for the partition (43,672 before them; the dirty array's
load enables account for most of the rise) and 26,866 for the top's own logic
(26,296 before). ``scripts/size_breakdown.py --synth`` synthesizes the level
again with its hierarchy kept, which optimizes less across module boundaries
and so counts more cells, and gives each unit's share:

=================================  =========  =================================  =========
Partition unit                     Cells      Top unit                           Cells
=================================  =========  =================================  =========
tag core                           28,762     request distributor (8 queues)     13,014
  dirty array                      9,293      error log                          5,187
  tag lookup                       5,909      response merges (2)                5,060
  merge buffer                     3,390      core registers                     1,272
  verdict                          2,616      BIST controller                    983
  poison record table              2,205      statistics counters                848
  row write                        1,598      AHB slave                          619
  tag and table bank wrappers (4)  3,102      TAP                                489
  other                            649        port stages (4)                    584
completion tracker                 9,667      partition status                   237
writeback tracker                  4,005      reset synchronizers (3)            18
completion input                   1,762      other                              25
command issue (2)                  3,320
response queues (2)                2,102
event queue                        917
operation sequencer                368
other                              667
**hierarchical total**             51,570     **hierarchical total**             28,336
=================================  =========  =================================  =========

``scripts/size_breakdown.py --routed`` counts a database's cells by the name
that each tool gives the cells it adds (taps, fill and decaps left out):

===================  ==================  ==================  ==================
Origin               Partition, first    Partition, tree     Top, first pass
                     pass (routed)       stage now           (routed)
===================  ==================  ==================  ==================
function             28,413              30,574              18,471
scan flops           11,971              11,977              5,601
clock tree           3,801               1,806               992
hold cells           10,379              2,493               2,914
placement buffers    3,468               3,465               1,628
repair buffers       93                  43                  493
port buffers         450                 450                 1,142
tie cells            2                   2                   2
**total**            **58,577**          **50,810**          **31,243**
===================  ==================  ==================  ==================

The first pass's hold cells sat on scan links between flops on different clock
leaves, and its clock tree carried three buffers under each of the dirty
array's 512 per-set gates. Both are gone at the tree stage now (see Clock trees
and Scan). The placement buffers are spread over about 2,100 nets, none with
more than a few dozen. The routed figures of the current RTL come with its
next full run.
