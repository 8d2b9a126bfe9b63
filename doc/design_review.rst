Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. A second reading of the plan and
the requirements added the cases R2-1 to R2-6; nothing was run for them before
they were entered. Every finding below held against the plan. The table gives
the failing case, its severity, the fix now in the specification, and the test
or run that covers it. A covering test named here that has not landed yet is
marked "planned".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A read that hits a way whose fill is outstanding was answered at once
       with poison 0, although the fill then returned poisoned data.
     - serious
     - Every ``RD`` asks for a completion and the read is answered from it;
       the pseudo-channel runs the ``RD`` behind the ``MISS``.
     - bench ``test=poison``; ``pipeline.m``
   * - DR-02
     - A poisoned fill freed its tracker entry on arrival; a miss then
       reallocated the way and the late poison update poisoned the new line.
     - serious
     - The entry is freed when the update's row is written; allocation skips
       ways with a fill outstanding; the update needs the way to still hold
       the line and not to have been overwritten since.
     - bench ``test=poison``; ``pipeline.m``
   * - DR-03
     - A later whole-row write re-encoded an uncorrectable way into a valid
       wrong tag.
     - serious
     - UE ways keep their raw 32 bits on every row write; forwarded rows
       carry a per-way UE flag.
     - bench ``test=errors``; reference vectors
   * - DR-04
     - BIST left the tables full of ones, destroyed dirty lines and collided
       with fills.
     - serious
     - BIST is accepted only when the cache is disabled, idle and clean, and
       the reset-time initialization runs after every BIST.
     - bench ``test=bist``
   * - DR-05
     - A port accepted a transfer in the first cycle of an asynchronous
       reset, and credits held by the neighbours survived it.
     - serious
     - Ready and credit-return outputs are gated by the asynchronously
       asserted reset; the neighbours share ``rst_n``.
     - bench ``test=resets``
   * - DR-06
     - A cached poisoned line had nowhere to keep its chunk mask.
     - serious
     - The poison-pending table keeps a record with the mask for every
       poisoned line; a line whose bucket holds another record reads
       ``0xFF``.
     - reference vectors; bench ``test=poison``
   * - DR-07
     - Poison could only be ORed, so a clean rewrite never cleared it.
     - serious
     - A full-line write replaces the poison in the tag, the record and the
       merge chain.
     - reference vectors; bench ``test=poison``
   * - DR-08
     - With dirty bits in the tag row, first writes to clean lines halved the
       hit throughput.
     - serious
     - Dirty bits in a 512 x 4 flop array; bank chosen by set parity.
     - bench ``test=hit`` (``FIGURE hit_throughput``); depth script at 16
       and 32
   * - DR-09
     - A write miss allocated a clean line, so its data was never written
       back.
     - serious
     - A write miss allocates the line dirty with the write's poison.
     - reference vectors; bench ``test=workload`` counts
   * - DR-10
     - A miss that matched a poison-pending record was answered with the
       fill's poison alone.
     - serious
     - The tracker keeps the known poison and ORs it with the completion's;
       with R2-1, a miss of a line whose writeback is outstanding waits for
       it.
     - bench ``test=poison`` (writeback hold with a slow DDR5)
   * - DR-11
     - Forwarding in T2 could not serve an operation one cycle behind.
     - serious
     - Forwarding moves into T3; with R2-3 it has four sources.
     - ``pipeline.m``; bench ``test=pipeline``; placed timing of T3 (+75.8 ps, see the placement record); routed: the partition's two failing setup endpoints lie outside the tag pipeline (first-pass record), T3's own slack not read out
   * - DR-12
     - The top's 1.9% drop share could not be met with one strap per bump
       row and column.
     - serious
     - An M8 and M9 mesh of 2 um straps interleaved about every 10 um.
     - top ``ir`` check: run in the first pass, missed (4.50% VDD, 4.14% VSS against 1.9%); ``scripts/ir_check.py`` at 1.25 times: 3.43% against 2.375%
   * - DR-13
     - A solid M6 band over the tag banks broke the partition's 0.5% share.
     - serious
     - The top's third of M6 is given as stripes interleaved with the
       partition's straps.
     - floorplan check script (35.6% of M6 tracks left free, 35.2% after routing); partition ``ir`` check: run in the first pass, missed (0.93% VDD, 0.95% VSS against 0.5%)
   * - DR-14
     - The north budget left the top 50 ps, which one port buffer uses.
     - minor
     - Partition budgets of 550 ps south and 500 ps north, every partition
       port registered.
     - flat timing across both levels (``scripts/flat_timing.py``, first-pass record): run in the first pass, missed: -218.3 ps setup into partition 3 from the top's firmware-operation registers; hold -0.3 ps inside the partition
   * - DR-15
     - The bench was to check 10 edges while a buffer bypass gave fewer.
     - minor
     - The merge buffer has no bypass; the unloaded latency is exactly 10
       cycles and the bench asserts it.
     - bench latency assertion
   * - R2-1
     - A dirty victim was overwritten in HBM before anything read it out, and
       a read of the evicted line could reach DDR5 before its writeback.
     - serious
     - The overwriting command carries ``cmd_evict`` so the pseudo-channel
       reads the victim out first; a writeback tracker holds ``MISS``,
       ``UNC_RD`` and ``UNC_WR`` of that line until the writeback is reported.
     - bench ``test=poison``; ``messages.m``
   * - R2-2
     - An uncorrectable HBM data error on a read hit poisoned nothing.
     - serious
     - Every ``RD`` asks for a completion; a poisoned one updates the tag,
       record and quarantine table and logs an event.
     - reference vectors (``HBM_ERROR`` steps); bench ``test=updates``
   * - R2-3
     - Operations three and four cycles behind a row write read the old row.
     - serious
     - Two history registers keep the last written rows as forwarding
       sources.
     - ``pipeline.m``; bench ``test=pipeline`` (distances 1 to 4)
   * - R2-4
     - The TAP and its crossing were not reset while ``tck`` was stopped.
     - serious
     - The TAP controller, instruction register and the crossing's request
       flop reset asynchronously on ``trst_n`` and stay out of scan.
     - bench ``test=resets`` and ``test=bist`` (``trst_n`` without ``tck``)
   * - R2-5
     - A poisoned write to a poisoned line left the old mask in the record.
     - serious
     - The record is updated on every poisoned write and cleared by a clean
       one.
     - reference vectors
   * - R2-6
     - The verdict needed the victim's record, but only the request's bucket
       was read.
     - serious
     - Buckets are ``set[6:0]`` in both tables, so the row read with the
       lookup holds every record a victim can have.
     - reference vectors; ``pipeline.m``; bench ``test=buckets``

Changes after freeze
--------------------

The RTL changes made after freeze (listed in the specification's RTL freeze
section) were reviewed before they were built, by a reviewer who had no part in
them and who was given the requirements, the specification and the proposed
changes. The reviewer ran one simulation of the frozen RTL to count the cycles
from the release of ``rst_n`` to the first request taken. The table gives each
finding that held, the fix that was built, and what covers it now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - With the reset pipelined, the fabric ``ready`` and the credit
       outputs would stay high for up to four edges after ``rst_n`` falls,
       so a request taken then is lost.
     - serious
     - Those gates use the synchronizer's output, unpipelined; the pipeline
       feeds flops only.
     - ``tb/reset_release_check.svh`` (credits low while ``rst_n`` is low);
       bench ``test=resets``
   * - R3-2
     - A pipelined ``rst_n`` port would leave the south-to-north credit path
       no budget inside the partition, and the top's reset constraint through
       the partitions' ``rst_n`` would match nothing.
     - serious
     - The partition's ``rst_n`` stays the synchronizer's output; it feeds
       one edge register and the credit gates, whose two exceptions keep
       their reasons.
     - early sign-off of both levels in CI; flat timing
   * - R3-3
     - A reset pulse shorter than the pipeline leaves the core running on
       old state after the neighbours have left reset.
     - moderate
     - ``rst_n`` must stay low for at least eight ``clk`` cycles with the
       clock running (interface).
     - none yet: the bench still cuts one AHB access with a 0.3 ns pulse,
       below that minimum
   * - R3-4
     - ``core_reset_state`` would be released before the core registers
       leave reset, narrowing the AHB's settle margin to three cycles.
     - moderate
     - It is released with the registers' reset leaf.
     - bench ``test=resets`` (AHB read in the first ``hclk`` cycle after the
       ERROR window)
   * - R3-5
     - With the port stage, ``OP_BUSY`` reads 0 for five cycles after an
       accepted OP write, so a second write could be dropped unnoticed.
     - moderate
     - An accepted OP write holds ``OP_BUSY`` for five cycles
       (``op_pending``).
     - none at the block's ports: the AHB handshake spaces register accesses
       about 14 cycles apart
   * - R3-6
     - A BIST start from the TAP could overtake a firmware operation still in
       the port stage, since ``idle`` does not see it.
     - moderate
     - ``op_pending`` counts as not idle for the BIST start.
     - bench ``test=bist_op_order`` (OP write up to five cycles ahead of the
       start: the start is refused and the operation runs)
   * - R3-7
     - The BIST fail latency and run-end wait are literals; with the port
       stage they would name the wrong failing address.
     - serious
     - Fail latency 9 and run-end wait 11 for every macro; the log SRAMs'
       collars get matching stages.
     - bench ``test=bist`` (fail limit 2, first failing address);
       ``scripts/bist_netlist.py``
   * - R3-8
     - A synchronized ``trst_n`` release makes the TAP ignore TMS at the
       first two ``tck`` edges, and one TAP synchronizer still used the raw
       ``trst_n``.
     - moderate
     - Every TAP flop resets from the new synchronizer; TMS must be held at
       1 for two ``tck`` edges after ``trst_n`` rises (interface).
     - bench ``test=tap_reset``
   * - R3-9
     - Dropping the reset from payload would leave X on SRAM enables,
       clock-gate enables, round-robin pointers and the BIST fail
       accumulator.
     - serious
     - A flop keeps its reset unless every reader qualifies it by a reset
       valid; the named flops keep theirs.
     - ``scripts/four_state_reset.py`` on the final netlists; bench
   * - R3-10
     - The size check of an AHB transfer must come in the address phase and
       ahead of the ID register's zero-wait answer.
     - moderate
     - As stated; IDLE and BUSY stay OKAY.
     - bench ``test=ahb_transfers``
   * - R3-11
     - A BIST start from the TAP one cycle before an ``OP`` write was
       accepted, and the write was taken as well, so the operation ran
       through the tag pipeline while BIST owned the macros (seen by the
       bench while it timed the case of R3-6).
     - serious
     - An ``OP`` write is ignored while ``BIST_BUSY`` is 1, and a BIST start in
       the cycle of an ``OP`` write is refused as not idle.
     - bench ``test=bist_op_order``: the OP write is swept from five cycles
       before to six after the start reaches the registers, and exactly one
       of the two must take effect at every offset. Offsets -1 and +4 can't
       be reached with the bench's clock phases. A copy of the RTL without the
       fix fails it at every offset from 0 up.

Faults found after release 1.0
------------------------------

Two faults of the released RTL were found by working cases through it, each
with a failing bench test. Their fixes are in the specification's RTL freeze
section; they have had no review by anyone outside that work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1-1
     - Two writebacks of line X outstanding, the older in tracker entry 1 and
       the younger in entry 0; an ``UNC_RD`` of X held for entry 1; the
       younger writeback's readout queued behind it. DDR5 reports the older
       writeback, the tracker freed entry 0, and the pseudo-channel hung.
     - serious
     - A ``wbc`` frees the oldest entry of its line (age bits); DDR5 must
       report one line's writebacks in the order received (interface).
     - bench ``test=writeback_order`` (hangs on the old RTL)
   * - F1-2
     - A dirty line's tag way turned uncorrectable; ``INVAL_WAY`` and
       ``QCLEAR`` then let a read miss and take DDR5's older copy with no
       poison.
     - serious
     - ``INVAL_WAY`` leaves a dirty uncorrectable way, so every later miss
       in its set is answered poisoned; such a way stays until a core reset.
     - bench ``test=errors,firmware`` (six failures on the old RTL)
