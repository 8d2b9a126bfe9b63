Interface
=========

This document gives everything that can be seen at the ports and registers of
``hbm_tag_ctrl`` and of its partition ``tag_partition``. It is written so that
a testbench can be built from it alone. The behaviour behind the ports is
explained in the specification; where requests can meet on one address or
resource, the outcome is stated here in the section on ordering.

Conventions
-----------

Every port of the core domain is sampled and driven on the rising edge of
``clk``. A valid/ready transfer happens at a rising edge where both are high.
A credit port carries a one-cycle pulse that returns one credit. A sender
holds one credit for each buffer slot of the receiver and sends only while it
holds a credit. Credits held by a sender are set to their initial count by the
reset of the sender's domain.

A line is 64 bytes and is named by its line address. The fabric uses a 33-bit
line address:

============  ============================================
Bits          Meaning
============  ============================================
[1:0]         partition
[10:2]        set within the partition (512 sets)
[32:11]       tag (22 bits)
============  ============================================

Inside a partition, and on every pseudo-channel and DDR5 port, a line is named
by its 31-bit local address ``{tag[21:0], set[8:0]}``. The pseudo-channel of a
set is the parity of its nine set bits: sets of even parity use ``pch0`` of
the partition, the others ``pch1``. The same parity selects the tag bank.

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

============  ===  ==================================================
Port          Dir  Description
============  ===  ==================================================
``clk``       in   core clock, 1.0 GHz
``rst_n``     in   core reset, active low, asserted asynchronously
``hclk``      in   AHB-Lite clock, 400 MHz, asynchronous to ``clk``
``hresetn``   in   AHB-Lite reset, active low
``tck``       in   TAP clock, 50 MHz, asynchronous
``trst_n``    in   TAP reset, active low; works without ``tck``
============  ===  ==================================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. ``rst_n`` must stay low for at least 8 ``clk``
cycles with ``clk`` running, because the core's registers take their reset
through a short pipeline behind the synchronizer. The reset of each domain
alone is described under `Resets`_.

Fabric request ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two identical ports, ``fab0_req_*`` and ``fab1_req_*``.

=======================  ===  ======  ==========================================
Port                     Dir  Width   Description
=======================  ===  ======  ==========================================
``fabN_req_valid``       in   1       request present
``fabN_req_ready``       out  1       request accepted at this edge if valid
``fabN_req_addr``        in   33      line address
``fabN_req_write``       in   1       1 for a full-line write, 0 for a read
``fabN_req_id``          in   8       requester's tag, returned in the response
``fabN_req_poison``      in   1       write only: the written line is poisoned
``fabN_req_mask``        in   8       write only: poisoned 8-byte chunks
=======================  ===  ======  ==========================================

A requester must hold a request, unchanged, from the edge where it raises
``valid`` until the edge where ``ready`` is also high. ``ready`` is low while
``rst_n`` is asserted (from the moment it falls, without waiting for an edge),
while the partitions initialize after a core reset or after memory BIST, and
while the cache is disabled (``CTRL.ENABLE`` is 0). ``poison`` and ``mask`` of
a read are ignored. A write with ``poison`` 0 has a clean line whatever its
``mask``, and its mask is taken as zero. The block does not need ids to be
unique.

Fabric response ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request receives exactly one response, on the response port of the same
number (``fab0_rsp_*`` answers ``fab0_req_*``).

=======================  ===  ======  ==========================================
Port                     Dir  Width   Description
=======================  ===  ======  ==========================================
``fabN_rsp_valid``       out  1       response present
``fabN_rsp_ready``       in   1       response taken at this edge if valid
``fabN_rsp_id``          out  8       the request's ``id``
``fabN_rsp_hit``         out  1       the request hit in the tag store
``fabN_rsp_poison``      out  1       read: the returned line is poisoned
``fabN_rsp_mask``        out  8       read: poisoned chunks (0 when not poisoned)
=======================  ===  ======  ==========================================

A write is answered as soon as its verdict is known, with ``poison`` and
``mask`` 0. A read is answered when its completion returns from the
pseudo-channel, with the poison described under `Poison seen by a read`_.
Responses to requests of one port can come in any order, except that two reads
of the same line from the same port are answered in the order they were
accepted. The response ports hold a response until ``ready``.

Pseudo-channel ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight identical groups, ``pch0_*`` to ``pch7_*``. Partition ``n`` owns
``pch(2n)`` (sets of even parity) and ``pch(2n+1)`` (odd parity). The same
group inside a partition is named ``pch0_*`` and ``pch1_*``.

==========================  ===  ======  ========================================
Port                        Dir  Width   Description
==========================  ===  ======  ========================================
``pchK_cmd_valid``          out  1       command present (one command per pulse)
``pchK_cmd_op``             out  3       command, see the table below
``pchK_cmd_addr``           out  31      local line address
``pchK_cmd_way``            out  2       way in the set (HBM location of the line)
``pchK_cmd_evict``          out  1       read the way's old line out for a writeback first
``pchK_cmd_tag``            out  6       completion tag, returned in ``cpl_tag``
``pchK_cmd_poison``         out  1       ``WR``, ``UNC_WR``: the written line's poison
``pchK_cmd_mask``           out  8       ``WR``, ``UNC_WR``: the written line's chunk mask
``pchK_cmd_cpl``            out  1       a completion is wanted
``pchK_cmd_credit``         in   1       one command credit returned
``pchK_cpl_valid``          in   1       completion present
``pchK_cpl_tag``            in   6       the command's ``cmd_tag``
``pchK_cpl_poison``         in   1       the data read from memory is poisoned
``pchK_cpl_mask``           in   8       poisoned chunks of that data
``pchK_cpl_credit``         out  1       one completion credit returned
==========================  ===  ======  ========================================

=====  ==========  ======  ======  =====================================================
Code   Op          Wants   Evict   Meaning for the pseudo-channel controller
                   cpl     may
                           be 1
=====  ==========  ======  ======  =====================================================
0      ``RD``      yes     no      read the line from HBM at ``way``, send it to the
                                   requester, complete with the poison read from HBM
1      ``WR``      no      yes     write the requester's line into HBM at ``way``,
                                   storing ``cmd_poison`` and ``cmd_mask`` with it
2      ``MISS``    yes     yes     read the line from DDR5, write it into HBM at
                                   ``way``, send it to the requester, complete with
                                   the poison read from DDR5 (the fill)
3      ``UNC_RD``  yes     no      read the line from DDR5, send it to the requester,
                                   complete with the poison read from DDR5
4      ``UNC_WR``  no      no      write the requester's line to DDR5 with
                                   ``cmd_poison`` and ``cmd_mask``
5      ``EVICT``   no      always  read the line at ``way`` out for a writeback,
                                   and nothing else (set flush and invalidate)
=====  ==========  ======  ======  =====================================================

A command with ``cmd_evict`` 1 names a way that held a dirty line. The
controller must read that old line out of HBM, for the writeback that the
partition sends on its ``ddr`` port with the old line's address, before the
command overwrites the way. The controller executes the commands of one
pseudo-channel in the order it receives them, and returns completions in that
order. It returns a command credit when it takes a command out of its queue.
Initial credits: 8 command credits held by the partition for each
pseudo-channel, and 4 completion credits held by the controller.

DDR5 writeback ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four identical groups, ``ddr0_*`` to ``ddr3_*``, one for each partition
(``ddr_*`` inside the partition).

==========================  ===  ======  ========================================
Port                        Dir  Width   Description
==========================  ===  ======  ========================================
``ddrN_wb_valid``           out  1       writeback of one line present
``ddrN_wb_addr``            out  31      local line address of the written-back line
``ddrN_wb_poison``          out  1       the line is poisoned
``ddrN_wb_mask``            out  8       its poisoned chunks
``ddrN_wb_credit``          in   1       one writeback credit returned
``ddrN_wbc_valid``          in   1       a writeback has been written into DDR5
``ddrN_wbc_addr``           in   31      its local line address
``ddrN_wbc_credit``         out  1       one writeback-completion credit returned
==========================  ===  ======  ========================================

The DDR5 writeback queue pairs a writeback with the line data that the
pseudo-channel read out for it (by line address), writes it with its poison
flag and mask, and then reports it on ``wbc``. Writebacks of different lines
may be paired and reported in any order. Those of one line must be paired with
that line's readouts, and reported, in the order the queue received them. Reads
of a line that the partition sends towards DDR5 (``MISS``, ``UNC_RD``) and
uncached writes (``UNC_WR``) are held by the partition until every writeback
of that line that was created before their verdict has been reported, so DDR5
never serves a line older than the request. A writeback created after the verdict
does not hold them, and its readout may follow them on the pseudo-channel.
Initial credits: 8 writeback credits held by the partition, 4 completion
credits held by the queue.

AHB-Lite port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  ======  =====================================
Port                Dir  Width   Description
==================  ===  ======  =====================================
``ahb_hsel``        in   1       slave select
``ahb_haddr``       in   12      byte address
``ahb_htrans``      in   2       transfer type (NONSEQ or SEQ start one)
``ahb_hwrite``      in   1       write
``ahb_hsize``       in   3       size; only 32-bit accesses are defined
``ahb_hwdata``      in   32      write data
``ahb_hready``      in   1       previous transfer done
``ahb_hreadyout``   out  1       this slave's transfer done
``ahb_hrdata``      out  32      read data
``ahb_hresp``       out  1       0 OKAY, 1 ERROR (two-cycle response)
==================  ===  ======  =====================================

The registers are listed under `Registers`_.

TAP (west edge)
~~~~~~~~~~~~~~~

=============  ===  ================================================
Port           Dir  Description
=============  ===  ================================================
``jtag_tms``   in   test mode select, sampled on the rising edge
``jtag_tdi``   in   test data in, sampled on the rising edge
``jtag_tdo``   out  test data out, changes on the falling edge of ``tck``
=============  ===  ================================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. There is no
boundary-scan register, since the pads belong to the chip. ``trst_n`` puts the
TAP into Test-Logic-Reset at once, but the TAP leaves reset only on the second
rising edge of ``tck`` after ``trst_n`` rises. ``jtag_tms`` must therefore be
held at 1 for the first two rising edges after ``trst_n`` rises, so that the
controller is still in Test-Logic-Reset when it starts to follow TMS.

=============  =====  ======  =====================================================
Instruction    Code   DR      Description
=============  =====  ======  =====================================================
``IDCODE``     0001   32      ``0x1DA7A0E1``; selected after a TAP reset
``BIST``       1000   32      memory BIST start and status, see below
``BYPASS``     1111   1       every other code selects BYPASS too
=============  =====  ======  =====================================================

The BIST data register captures, in Capture-DR, the last status that the core
domain returned: bit 31 ``BUSY``, 30 ``DONE``, 29 ``PASS``, 28 ``REFUSED``,
[23:16] the fail count, [12:8] the first failing macro and [7:0] the first
failing address (the same fields as ``BIST_STATUS``). While the core is in
reset, or while a status request is still on its way, it captures
``0x80000000`` (busy). A request made while the previous one is still on its
way (about five ``tck`` cycles) is dropped. In Update-DR, a shifted-in value
with bit 31 set asks
for a BIST start with the fail limit in bits [7:0], exactly as a write of
``BIST_CTRL`` with ``START`` set; a status request is also sent at every
Update-DR and when ``BIST`` is loaded in Update-IR.

Scan (west edge)
~~~~~~~~~~~~~~~~

================  ===  ======  ================================================
Port              Dir  Width   Description
================  ===  ======  ================================================
``scan_en``       in   1       shift enable
``test_mode``     in   1       test mode: clock gates open, reset synchronizers
                               bypassed
``scan_in``       in   20      chain inputs: [15:0] the partitions' chains
                               (partition n uses 4n to 4n+3), [17:16] ``clk``,
                               [18] ``hclk``, [19] ``tck``
``scan_out``      out  20      chain outputs, numbered as ``scan_in``
================  ===  ======  ================================================

Both are held at 0 in functional use. The chains are stitched after placement.

Partition ports
---------------

``tag_partition`` has the clock ``clk`` and the core reset ``rst_n`` (the
top's synchronized core reset: asserted asynchronously, released on an edge).
Every partition port is registered at the partition's edge, and the registers
stand where placement puts them, not at the pins. The partition's share of a
south port's budget is 450 ps and of a north port's 500 ps, which covers the
wire from any pin to any register of the partition, and the top's port stage
under each partition registers the firmware-operation, initialization and BIST
buses right below its pins. Moving the registers to the pins after global
placement, as first planned, cost routability and timing inside the partition
(the second pass's record gives the runs): with every register moved but the
request inputs', global routing overflowed in 11,143 places after 30 rounds, and
with only the firmware-operation, initialization, BIST and reset registers
moved, placement ended at -57.9 ps against +1.6 ps without the move and global
routing still overflowed in 241 places beside those pins. The request inputs
(``req_*``) could in any case not move, since the merge buffer compares the
request's address with all of its entries in the first cycle. The credit
returns (``req_credit``, ``pch0_cpl_credit``, ``pch1_cpl_credit``,
``ddr_wbc_credit``) are gated by ``rst_n`` after their registers, and
``evt_code[3:2]`` are tied low.
Its north ports are
the ``pch0_*``, ``pch1_*`` and ``ddr_*`` groups above. Its scan ports are
``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``. Its south
ports connect to the top:

==========================  ===  ======  ==============================================
Port                        Dir  Width   Description
==========================  ===  ======  ==============================================
``req_valid``               in   1       request from the distributor
``req_addr``                in   31      local line address
``req_write``               in   1       write
``req_id``                  in   8       requester's id
``req_port``                in   1       fabric port (selects ``rsp0`` or ``rsp1``)
``req_poison``              in   1       write's poison
``req_mask``                in   8       write's chunk mask
``req_credit``              out  1       one merge-buffer credit returned
``rspP_valid``              out  1       response for fabric port P (P = 0, 1)
``rspP_id``                 out  8       request id
``rspP_hit``                out  1       hit
``rspP_poison``             out  1       poison
``rspP_mask``               out  8       chunk mask
``rspP_credit``             in   1       one response credit returned by the top
``cfg_op_valid``            in   1       firmware set operation (one-cycle pulse)
``cfg_op_kind``             in   3       operation, see `Firmware operations`_
``cfg_op_set``              in   9       set
``cfg_op_way``              in   2       way
``cfg_op_flip``             in   32      bits to invert, for ``INJECT``
``cfg_init``                in   1       pulse: run the reset-time initialization
``stat_init_busy``          out  1       initialization running
``stat_op_busy``            out  1       a firmware operation is not finished
``stat_idle``               out  1       merge buffer, pipeline and queues empty
``stat_dirty_any``          out  1       some dirty bit is set
``stat_fill_pending``       out  1       some completion is outstanding
``stat_wb_pending``         out  1       some writeback is not yet reported
``stat_pch0_credits``       out  4       command credits held for ``pch0``
``stat_pch1_credits``       out  4       command credits held for ``pch1``
``stat_ddr_credits``        out  4       writeback credits held
``stat_lookup``             out  1       pulse: a request took its verdict
``stat_hit``                out  1       pulse: ... and hit
``stat_miss``               out  1       pulse: ... and missed (allocating)
``stat_uncached``           out  1       pulse: ... and was served uncached
``stat_writeback``          out  1       pulse: a writeback was sent
``stat_evt_lost``           out  1       pulse: an error event was lost
``evt_valid``               out  1       error event
``evt_code``                out  4       event code, see `Error events`_
``evt_addr``                out  31      local line address (tag 0 when unknown)
``evt_way``                 out  2       way
``evt_credit``              in   1       one event credit returned by the top
``bist_active``             in   1       the macros belong to the memory BIST
``bist_valid``              in   1       BIST operation
``bist_write``              in   1       write (else read and compare)
``bist_addr``               in   8       word address (collars skip beyond depth)
``bist_ones``               in   1       data pattern all ones (else all zeros)
``bist_inject``             in   4       invert bit 0 of a BIST write, per macro
``bist_fail``               out  4       compare failed, per macro, fixed delay
==========================  ===  ======  ==============================================

The partition holds 16 request credits (the merge-buffer depth), 6 credits
for each response port and 4 event credits after reset. Six response credits
cover the five-cycle round trip of a credit, so one partition can answer one
request a cycle on one port. Macro ``k`` of
partition ``n`` has BIST number ``4n + k``: ``k`` = 0 tag bank 0, 1 tag bank 1,
2 poison-pending table, 3 quarantine table. The error log's two SRAMs are
numbers 16 (even entries) and 17 (odd entries).

Registers
---------

Registers are 32 bits wide and word aligned. ``ID`` lives in the ``hclk``
domain and answers with no wait state. Every other register lives in the
``clk`` domain and is reached through a four-phase handshake, so an access to
it inserts wait states (``hreadyout`` low) for a few ``hclk`` cycles. While
the core domain is in reset, an access to a core register is answered with an
ERROR response. An access to an address not listed here is answered with an
ERROR response. Only 32-bit transfers (``ahb_hsize`` 2) to word-aligned
addresses are defined. Any other transfer, to ``ID`` as well, is answered with
the two-cycle ERROR response and writes nothing. Writes to read-only registers
are ignored. Bits not listed read as 0 and ignore writes. A read of ``OP`` or
``LOG_POP`` returns 0 and has no effect.

=======  =================  ====  ==========  =================================================
Offset   Name               Type  Reset       Fields
=======  =================  ====  ==========  =================================================
0x000    ``ID``             RO    0x54414731  block identifier
0x004    ``CTRL``           RW    0x1         [0] ``ENABLE``: the fabric ports accept requests
0x008    ``STATUS``         RO    --          [0] ``INIT_BUSY`` [1] ``DIRTY_ANY``
                                              [2] ``FILL_PENDING`` [3] ``WB_PENDING``
                                              [4] ``BIST_BUSY`` [5] ``OP_BUSY`` [6] ``IDLE``
0x00C    ``OP``             WO    --          firmware operation: [2:0] kind, [4:3]
                                              partition, [6:5] way, [15:7] set
0x010    ``OP_FLIP``        RW    0x0         bits inverted by ``INJECT``
0x014    ``CREDIT_PCH``     RO    --          [4k+3:4k] command credits held for ``pch k``
0x018    ``CREDIT_DDR``     RO    --          [4n+3:4n] writeback credits held for ``ddr n``
0x020    ``LOG_COUNT``      RO    0x0         [9:0] entries in the log, [31:16] events lost
0x024    ``LOG_POP``        WO    --          any write moves the oldest entry into
                                              ``LOG_DATA_LO`` and ``LOG_DATA_HI``
0x028    ``LOG_DATA_LO``    RO    0x0         bits [31:0] of the popped entry
0x02C    ``LOG_DATA_HI``    RO    0x0         bits [63:32] of the popped entry
0x030    ``BIST_CTRL``      RW    0x0         [7:0] ``FAIL_LIMIT`` (0: never stop early)
                                              [8] ``START`` (write 1; reads 0)
                                              [20:16] ``INJECT_MACRO`` [21] ``INJECT``
                                              [31:24] ``INJECT_ADDR``
0x034    ``BIST_STATUS``    RO    0x0         [0] ``BUSY`` [1] ``DONE`` [2] ``PASS``
                                              [3] ``REFUSED`` [4] refused: cache enabled
                                              [5] refused: completion outstanding
                                              [6] refused: writeback outstanding
                                              [7] refused: dirty line present
                                              [15:8] fail count [20:16] first failing macro
                                              [31:24] first failing address
0x040    ``CNT_LOOKUP``     RO    0x0         requests that took a verdict, all partitions
0x044    ``CNT_HIT``        RO    0x0         of those, hits
0x048    ``CNT_MISS``       RO    0x0         of those, allocating misses
0x04C    ``CNT_UNCACHED``   RO    0x0         of those, served uncached
0x050    ``CNT_WRITEBACK``  RO    0x0         writebacks sent
=======  =================  ====  ==========  =================================================

``STATUS.IDLE`` is 1 when no request is held anywhere in the top or the
partitions (queues, merge buffers, pipelines and command queues empty).
``LOG_POP`` on an empty log leaves both data registers 0. The counters wrap;
the lost-event count saturates at 0xFFFF.

Firmware operations
~~~~~~~~~~~~~~~~~~~

A write of ``OP`` sends one operation to the named partition, where it runs
through the tag pipeline between requests. ``STATUS.OP_BUSY`` is 1 from the
cycle after the write, before the operation has reached its partition, until
the operation has finished. An access that follows an ``OP`` write therefore
always sees ``OP_BUSY`` set while the operation is in flight. A write of ``OP``
while ``OP_BUSY`` or ``BIST_BUSY`` is 1 is ignored, and a BIST start while
``OP_BUSY`` is 1, or in the cycle of an ``OP`` write, is refused as not idle.

=====  ==============  =================================================================
Kind   Name            Effect on set ``set``, way ``way``
=====  ==============  =================================================================
1      ``FLUSH_WAY``   if the way is valid, correctable and dirty: ``EVICT`` and a
                       writeback, and the way stays valid and clean
2      ``INVAL_WAY``   as ``FLUSH_WAY``, then the way is made invalid; an
                       uncorrectable way is made invalid without a writeback if it
                       is clean, and left as it is if it is dirty
3      ``QCLEAR``      the quarantine bucket of the set is cleared: this releases every
                       set whose index has the same low seven bits
4      ``INJECT``      the stored 32 bits of the way are inverted where ``OP_FLIP``
                       has ones (error injection; no event)
5      ``FLUSH_ALL``   ``FLUSH_WAY`` on every set and way of the partition, in order
=====  ==============  =================================================================

The tag of an uncorrectable way is unknown, so a dirty uncorrectable way holds
the last write of a line that nothing can name. No operation writes it back or
removes it, and it stays, dirty, until the next core reset. Every later read of
a line of that set that does not hit another way is answered poisoned with mask
``0xFF`` (``UNC_RD``) and logs ``TAG_UE``, a write miss goes out as ``UNC_WR``,
and each lookup quarantines the set again after a ``QCLEAR``. Meanwhile
``STATUS.DIRTY_ANY`` stays 1 and a BIST start is refused with the dirty reason.

Error log
~~~~~~~~~

The log holds up to 512 entries of 64 bits. An event that arrives while it is
full is dropped and counted in ``LOG_COUNT[31:16]`` (which also counts events
that a partition had to drop). Entry format:

==========  ==========================================================
Bits        Field
==========  ==========================================================
[30:0]      local line address (tag bits 0 when the tag is unknown)
[32:31]     way
[34:33]     partition
[38:35]     event code
[63:39]     sequence number of the entry, counting from 0 after the log
            was last cleared; a dropped event takes no number
==========  ==========================================================

Error events
~~~~~~~~~~~~

=====  =================  ===========================================================
Code   Name               When
=====  =================  ===========================================================
1      ``TAG_CE``         a tag way had a single-bit error; it was corrected and the
                          row rewritten
2      ``TAG_UE``         a tag way had an uncorrectable error; the set is quarantined
3      ``DATA_POISON``    a completion returned poisoned data; the set is quarantined
4      ``BIST``           memory BIST ended: address bits [7:0] the fail count, [8]
                          pass, the other address bits, way and partition 0;
                          logged by the top as the first entry after BIST
=====  =================  ===========================================================

Memory BIST
-----------

A write of ``BIST_CTRL`` with ``START`` set (or the TAP's Update-DR) asks for
a BIST run. It is accepted only when ``CTRL.ENABLE`` is 0, the block is idle,
no completion and no writeback is outstanding and no dirty bit is set.
Otherwise ``BIST_STATUS`` shows ``REFUSED`` with every reason that applied,
and nothing else changes. A start refused only because the block is not idle
shows ``REFUSED`` with no reason bit. Firmware flushes first, with ``FLUSH_ALL`` in each
partition.

An accepted run sets ``BUSY`` and clears the other fields. It runs March C-
on all 18 macros at once at the core clock: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0)
⇓(r0,w1) ⇓(r1,w0) ⇕(r0) over 256 addresses, where the two ⇕ elements run
upwards like ⇑, and the 128-word tables skip
addresses from 128 up. Each read that differs from the expected word is one
failure. The first failure names its macro and address. When the fail count
reaches ``FAIL_LIMIT`` (non-zero), no further operation starts; operations
already in flight complete and their failures are counted (up to eleven
operations start after the one whose failure reached the limit, so the count
can pass the limit). At the end of the March test, ``BUSY`` falls
and ``DONE`` rises, with ``PASS`` when nothing failed. The reset-time
initialization then runs in every partition (``STATUS.INIT_BUSY``, about 270
cycles) and the log's entries are cleared, so quarantine, records and log
contents are lost. The lost-event count in ``LOG_COUNT[31:16]`` and the
``CNT_*`` counters keep their values, and the round-robin pointer restarts at
way 0. When the initialization ends, the ``BIST`` event is logged as the first
entry. Firmware waits for ``INIT_BUSY`` to fall before it reads the log or
enables the cache. ``BIST_CTRL`` cannot start another run until the ``BIST``
event is logged. A start from the TAP keeps the ``INJECT`` fields already set
in ``BIST_CTRL``. ``INJECT`` in ``BIST_CTRL`` inverts bit 0 of
every BIST write to ``INJECT_MACRO`` at ``INJECT_ADDR``, so that a run is seen
to fail.

The controller sends one operation a cycle and takes the fail bits of all 18
macros back in step:

====================================================  ========
Interval                                              Cycles
====================================================  ========
collar, operation taken to fail bit                   3
controller, operation sent to its fail bits taken     9
operations started after the one that met the limit   up to 11
last operation to the end of the March test           11
====================================================  ========

Resets
------

``rst_n`` alone
    The core domain and its neighbours (pseudo-channel controllers and DDR5
    writeback queues, which share ``rst_n``) reset. Every request, completion,
    credit and tag held in the block is dropped. ``fabN_req_ready``,
    ``pchK_cpl_credit``, ``ddrN_wbc_credit`` and the other credit outputs are
    low from the moment ``rst_n`` falls. After release, the partitions
    initialize (512 row writes, 256 in each bank) with the fabric ports not
    ready. Counting the first rising edge of ``clk`` after ``rst_n`` rises as
    edge 1, the core's registers are released at edge 4 (two synchronizer
    stages and two pipeline stages), the initialization starts at edge 5, and
    a request held valid across the release is accepted at edge 265. Until
    the core's registers leave reset at edge 4, AHB accesses to core
    registers get ERROR and the TAP's BIST register captures busy; during the
    initialization they are answered. An access in flight when ``rst_n``
    falls is answered with ERROR, or normally if the core domain had already
    answered it; no effect of it outlasts the reset.

``hresetn`` alone
    The AHB slave resets. ``hresetn`` must stay low for at least 6 ``clk``
    cycles, so that an access cut by the reset finishes on the core side and
    its acknowledge falls before a new request is raised; after a shorter
    pulse the first core-register read can complete at once with the cut
    access's data. ``ahb_hreadyout`` is high and no access is taken
    while ``hresetn`` is low. For the two ``hclk`` edges after it rises (its
    reset synchronizer) ``ahb_hreadyout`` is low, so an access started in the
    first cycle after the reset has its address phase held and is then
    carried out normally. A register write already handed to the core
    domain is done with its own data, or dropped, and never done with reset
    data. The core keeps running.

``trst_n`` alone
    The TAP controller, its instruction register (to ``IDCODE``) and its side
    of the crossing reset at once, without a ``tck`` edge. They leave reset on
    the second rising edge of ``tck`` after ``trst_n`` rises, with TMS held at
    1 as stated under `TAP (west edge)`_. A BIST run that is
    under way continues. The core keeps running.

Ordering
--------

Requests meet in these ways. The outcome is stated for each.

Same line, same port
    The partition takes requests in the order the distributor sends them, and
    one port's requests to one partition are sent in acceptance order. Every
    request sees the effect of every earlier one on the line: a read after a
    write sees the write's poison; a read after a read that missed hits.

Same line, both ports
    The order of two requests from different ports is free, whatever their
    spacing at the ports, since each partition takes the two ports' queues
    round-robin and a later request can pass a backlog of the other port's.
    Each sees the line either before or after the other, never a mixture.

Same set or bank
    Requests to different lines of one set are looked up in arrival order;
    each sees the row as left by all earlier ones (allocation, eviction).
    Requests to one bank may wait for each other; the result is the same.

Same bucket
    A bucket of either table is shared by four sets. A poison-pending record
    holds one line. While another line holds the record of a bucket, a
    poisoned line of that bucket reads with mask ``0xFF``.

Fill against a write
    A write to a line whose fill is outstanding replaces the line; the fill's
    poison then changes nothing in the tag, and the fill's own read is still
    answered with the fill's poison.

Firmware operation against traffic
    An operation takes its place in the tag pipeline between requests, and
    requests before and after it see the set before and after it.

BIST against traffic
    BIST is accepted only when the block is idle and the cache disabled, and
    the fabric ports stay blocked until firmware sets ``CTRL.ENABLE`` again.

Poison seen by a read
~~~~~~~~~~~~~~~~~~~~~

A read's response carries the OR of the poison that the partition knows for
the line when the read takes its verdict and the poison that its completion
returns. The partition knows:

* from the nearest write of the same line ahead of the read in its
  merge-buffer chain (entries of the line that each joined while the one
  ahead was still in the buffer), that write's poison and mask, also when the
  write has already issued;
* otherwise from the tag: a poisoned way reports the mask of the line's
  record, or ``0xFF`` when the bucket's record belongs to another line;
* on a miss, the record of the line if the bucket holds it;
* when a way of the set is uncorrectable and no other way hits, poison with
  mask ``0xFF``.
