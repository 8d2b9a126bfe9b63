Protocol models
===============

The partition's ordering and poison rules are checked in two small Murphi
models, written before its RTL. ``model/messages.m`` holds the messages
between the fabric, one partition, one pseudo-channel controller and the
DDR5 writeback queue, with the partition as one atomic agent.
``model/pipeline.m`` holds the partition's tag pipeline cycle by cycle, with
its tables, tracker and forwarding. Both are checked with rumur by
``make model``, which runs ``model/run_models.sh``. The script builds each
verifier with ``cc -O2 -mcx16`` and 8 threads, gives each check 300 s, and
fails when a model reports an error, times out, or when a deliberate fault
goes unnoticed. Its outputs go to ``build/model``.

Both models undefine every field that is not in use (empty queue slots,
invalid ways, free tracker entries, idle pipeline stages), so that states
differing only in stale contents are counted once.

Message model
-------------

The fabric sends requests on one port and checks every response. The
partition takes the verdict of its oldest request in one atomic step and
keeps the tag row, the poison-pending record of the set's bucket, the
quarantine bit, the completion tracker with its ``overwritten`` flags, the
writeback tracker and its command queue. The pseudo-channel executes its
commands in order against the HBM ways, which store each line's data with
its poison and mask. The DDR5 writeback queue pairs each writeback with the
data read out for it and reports ``wbc``.

=============  ===================  ===================  ======================================
Message        From                 To                   Carries
=============  ===================  ===================  ======================================
request        fabric               partition            line, read or write, poison, mask
response       partition            fabric               request, poison, mask, data (reads)
command        partition            pseudo-channel       ``RD``, ``WR``, ``MISS``, ``UNC_RD``,
                                                         ``UNC_WR``, way, evict, tag, data
completion     pseudo-channel       partition            tag, data with its stored poison
readout        pseudo-channel       DDR5 queue           old line and its data
writeback      partition            DDR5 queue           line, poison, mask
``wbc``        DDR5 queue           partition            line
=============  ===================  ===================  ======================================

Data is a version number per line. A write creates the next version in
fabric order, and a read expects the version of the last write sent before
it. A data copy also carries a ``corrupt`` bit, set when an injected memory
error hits it in HBM or DDR5. This bit travels with the data but never with
the poison flags, so it tells what the flags ought to say.

The model checks:

* Every request is answered exactly once. A second response is an error,
  and a missing one leaves a state with nothing to do.
* A read returns the latest version.
* A read is poisoned exactly when the data it returns was written poisoned
  or was hit by a memory error. Its mask covers every poisoned chunk, and a
  clean read carries mask 0.
* Two reads of one line are answered in order.
* No state other than the drained end state is without an enabled rule
  (rumur's ``stuck`` deadlock detection).
* No line is cached in two ways, and a record that is not pinned for a
  writeback belongs to a cached poisoned line.

A message that its receiver does not expect is an error: a completion for a
free tracker entry, a ``wbc`` that does not match the oldest writeback, a
readout with no writeback of its line, an ``RD`` that finds another line in
its HBM way, and an evict of an empty way.

===================================  ======  ==============================================
Constant                             Value   Note
===================================  ======  ==============================================
lines                                2       both in one set, so one bucket
ways                                 1       2 in the second run
requests                             4       5 in the third run
request credits                      2
command queue in the partition       3
command credits to the channel       1
completion, response, ``wbc`` slots  1
writeback credits                    2
tracker and writeback tracker        2 each
memory errors                        1       HBM way or DDR5 line, at any time
===================================  ======  ==============================================

We use four requests and a command queue of three because the writeback
deadlock below needs both. With one writeback credit, issue select (which
reserves every resource a verdict may need) keeps each verdict waiting until
the previous writeback has landed, which hides every race with DDR5, so the
model has two.

The model leaves out the merge buffer and all pipeline timing, the second
fabric port (the order between two ports is free), tag errors and scrubs,
firmware operations, quarantine overflow and ``QCLEAR``, the event queue,
the second pseudo-channel, resets and BIST. The round-robin pointer is left
free, so any valid way without a completion outstanding can be the victim.

Pipeline model
--------------

Each rule firing is one core-clock edge. The environment chooses, for each
edge, whether a request arrives (a read, a clean write or a poisoned write
of any of three lines), whether the oldest outstanding command completes,
whether issue select may issue (this stands for the resource reservation),
whether a fill taking its verdict brings poisoned data, and whether firmware
injects an uncorrectable error into a way.

The merge buffer holds 3 entries. With one bank, oldest-first issue is in
arrival order. Poison updates and injections wait in a queue of their own
and issue ahead of the merge buffer. The stages follow the specification:
issue (address register), macro read, T1, T2, T3 with the verdict register,
and the write register, with the bank written at the next edge, two edges
after the verdict. T3 takes the row from the youngest of the verdict
register, the write register and the two history registers that wrote it,
else the row as read. The two tables are read with the row, forwarded from
the same four registers, and written with the row. A table read at the edge
of its write returns the old word, as the register file model does. The
dirty bits, the tracker (allocation and ``overwritten`` flags) and the
round-robin pointer are flops written at the verdict edge. Completions come
back in command order. A clean one frees its entry at once. A poisoned one
becomes a poison update, which frees the entry when it moves into the write
register.

The model checks:

* At every T3, the row and both tables after forwarding equal a reference
  that every operation updates atomically, in issue order.
* The bank is never read and written at one edge.
* No allocation picks a way on which a fill is still outstanding.
* No line is cached in two ways, and each HBM way holds the line its tag
  names.
* No tag is poisoned over clean data, and no poisoned data has a clean tag
  unless a poisoned completion for it is still on its way.
* A record that is not pinned belongs to a poisoned cached line or to a set
  with an uncorrectable way.
* From every state the pipeline can still drain. This is a rumur
  ``liveness`` property, because the clock rule is always enabled and
  deadlock detection says nothing here.

The pipeline runs cover DR-02 (fault P3 below), DR-03 (the run with an
injection, and fault P2), DR-11 (an operation one cycle behind, and fault
P5) and the four-cycle forwarding distance (fault P1). DR-01 is covered by
the message model, which checks the poison of every read, including a hit
while its fill is outstanding (fault M5).

=======================  ======  ==========================================
Constant                 Value   Note
=======================  ======  ==========================================
sets                     1       one bank and one bucket
ways                     2
lines                    3       so that a full set evicts
requests                 3       2 in the run with an injection
merge buffer             3
tracker entries          3
injections               0       1 in the second run
=======================  ======  ==========================================

The model leaves out a second set (so the set compare of the forwarding is
not checked), single-bit errors and scrubs, chunk masks, the merge-buffer
chains and poison merge, firmware flush, invalidate and ``QCLEAR``, the
writeback tracker and ``wbc`` (a pinned record stays pinned), the command,
response and event queues (the issue permission stands for them) and the
error events.

Results
-------

Last run of ``make model``, all 17 checks as expected, 5 min 45 s in all
including 17 compilations of about 10 s each:

=======================================  ==========  ===========  ======  ========
Check                                    States      Rules fired  Time    Result
=======================================  ==========  ===========  ======  ========
messages (1 way, 4 requests)             1,925,035   5,345,722    2 s     no error
messages, 2 ways                         1,248,503   3,411,998    1 s     no error
messages, 5 requests                     26,042,791  75,959,836   47 s    no error
pipeline (3 requests)                    379,150     1,627,322    55 s    no error
pipeline, 2 requests and 1 injection     173,139     720,970      20 s    no error
=======================================  ==========  ===========  ======  ========

The five-request run needs about 2 GB. Most of the pipeline time is the
liveness check, which is about ten times the state search.

Each model is also built with a deliberate fault, and the script expects
every one of them to fail. Fault M3 is ``FAULT: 3`` in the message model,
P3 the same in the pipeline model. The counterexample found first, and the
state count at that point, vary with the thread schedule. The table lists
the error of the last run.

=====  ==================================================  ===============================================
Fault  Change                                              Reported
=====  ==================================================  ===============================================
M1     no writeback hold                                   read returned stale data
M2     DDR5 queue writes the writeback's poison alone      read mask misses a poisoned chunk
M3     hold on every writeback of the line                 deadlock
M4     clean ``UNC_WR`` keeps the line's record            read poison differs from the data it returned
M5     read hit answered with the tag's poison alone       read mask misses a poisoned chunk
P1     forwarding from three sources (no second history)   T3 sees a row that differs from the reference
P2     uncorrectable way re-encoded on a row write         T3 sees a row that differs from the reference
P3     poisoned completion frees its entry on arrival      invariant "no poison on a clean line" failed
P4     ``overwritten`` copied when the completion arrives  invariant "no poison on a clean line" failed
P5     no forwarding from the verdict register             T3 sees a row that differs from the reference
P6     issue waits for row writes only                     T3 sees tables that differ from the reference
P7     issue stops while two special operations wait       liveness property "pipeline drains" violated
=====  ==================================================  ===============================================

Findings and decisions
----------------------

The models hold the rules below. Where a rule differs from the first
wording of the specification or the interface document, the first wording
is kept as a fault, so the counterexample can be reproduced. Every
counterexample is the sequence of a directed testbench test. Lines A, B and
C are in one set. The message-model sequences have one way, the pipeline
ones two.

**Writeback hold (M3).** The specification holds a ``MISS``, ``UNC_RD`` or
``UNC_WR`` while its line is anywhere in the writeback tracker. That
deadlocks. A read of A misses and allocates. A read of B finds the only way
waiting for its fill and goes uncached, and its ``UNC_RD`` waits in the
partition for a command credit. The fill of A returns, a write of B
allocates the way (A is clean), and a read of A evicts dirty B with
``MISS`` and ``cmd_evict``. ``UNC_RD`` of B now heads the queue and waits
for the writeback of B, whose data only the ``MISS`` behind it reads out.
The rule is therefore that a command waits only for the writebacks of its
line that were in the tracker at its verdict. A younger writeback carries
data written after the command, which it must not see anyway.

**Clean uncached write (M4).** A poisoned write of A allocates, and a read
of B evicts it dirty, so A's record stays pinned for its writeback. A clean
write of A goes uncached (the way waits for B's fill), and a read of A goes
uncached as well and takes the pinned record as known poison. Both wait for
the writeback, the write lands, and the read returns its clean line, yet it
is answered poisoned. A clean ``UNC_WR`` must clear the line's record, as a clean write
hit does.

**Poison of a writeback in DDR5 (M2).** The DDR5 queue writes the OR of the
writeback's poison and mask and those stored with the data read out of HBM.
The partition does not see a memory error that hits a dirty line in HBM,
so with the writeback's flag alone a clean write of A, a memory error on
its HBM copy, its eviction and a later read of A return corrupt data
flagged clean.

**Table writes stall issue (P6).** The specification holds issue only while
the write register writes the bank. A poison update that changes only the
tables (the tag is already poisoned, or the way was overwritten) then lets
the next operation issue at once. That operation reads the tables at the
edge of their write, gets the old word, and takes its verdict five cycles
after the update, beyond the second history register. Example: a read of A
misses, a clean write of A hits during the fill, the fill returns poisoned,
and its update only quarantines the set. A read of another line issued on
the edge after the update's verdict reads the tables on their write edge
and allocates instead of going uncached. Issue therefore also waits a cycle
while the write register writes either table. This costs a bubble only on
such updates.

**``overwritten`` is read at the update's verdict (P4).** A read of A
misses, a clean write of A hits while the fill is outstanding, and the fill
returns poisoned before the write's verdict. An update that carries the
``overwritten`` flag as it was when the completion arrived poisons the tag
over the clean data of the write. The update must read the flag from the
tracker in T3.

**Mask of a poisoned line without its record.** A bucket holds one record,
so a poisoned line can be cached without one: a poisoned write of C takes
the record, a poisoned write of A finds it taken, and a clean write of C
frees it. The specification says a record is kept for every poisoned line
while it is cached, which cannot hold here. A poisoned way whose line does
not hold the bucket's record reports mask ``0xFF``, whether the record
belongs to another line or the bucket is empty.

These choices were made for the models, and the RTL follows them:

* The dirty bits, the tracker and the round-robin pointer are written at the
  verdict edge, so the next operation's T3 sees them without forwarding. An
  RTL that writes the tracker a cycle later must bypass the verdict
  register into the busy-way search.
* A read miss allocates its tag with poison 0, and the fill's poison update
  sets it.
* A poison update frees its tracker entry when it moves into the write
  register, whether or not it changed the row.
* A victim is never a way with any completion outstanding, ``RD`` as well
  as ``MISS``.

With the hold in place, dropping the record's poison from the known poison
of a read miss changed no result at four requests, because the completion
already returns the writeback's poison and mask. The model keeps it as the
specification states it.
