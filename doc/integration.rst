Integration notes
=================

These notes are for the team that places ``hbm_tag_ctrl`` in the processor.
They list what the neighbours of the block must do, in addition to the port
definitions in the interface document.

Resets
------

The pseudo-channel controllers and the DDR5 writeback queue of each partition
must be reset by the same ``rst_n`` as the block. A core reset drops every
command, completion and credit on both sides; each side then starts again
from its initial credit count (8 command credits and 4 completion credits for
each pseudo-channel, 8 writeback credits and 4 completion credits for each
DDR5 queue). ``hresetn`` and ``trst_n`` may be asserted alone and do not
disturb traffic.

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
``wbc`` with the line address, while it holds a completion credit. The block
holds reads and uncached writes of that line until the report arrives, so the
queue needs no ordering of its own between writebacks and the pseudo-channels'
DDR5 accesses of the same line.

Firmware
--------

Firmware reads ``LOG_COUNT`` and pops the log after an interrupt of its own
choosing (the block has no interrupt output). A quarantined set stays
quarantined until ``QCLEAR``, which releases the whole bucket of four sets.
Before memory BIST, firmware clears ``CTRL.ENABLE``, waits for
``STATUS.IDLE``, runs ``FLUSH_ALL`` in each partition and waits until
``STATUS.WB_PENDING`` and ``STATUS.DIRTY_ANY`` are 0. After BIST it sets
``CTRL.ENABLE`` again once ``STATUS.INIT_BUSY`` is 0.

Scan and test
-------------

``scan_en`` and ``test_mode`` must be 0 in functional use. In test mode the
reset synchronizers pass their reset input straight through and every clock
gate is open. The TAP's asynchronously reset flops are not on any chain.
