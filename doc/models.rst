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
requests                             4       5 in the third run and in M6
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
free, so any valid way without a fill outstanding can be the victim. A way
with an ``RD`` outstanding can be: the ``RD`` runs first in the
pseudo-channel (an ``RD`` that finds another line is an error), and the
allocation marks its tracker entry overwritten.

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
and issue ahead of the merge buffer. The stages follow the specification
and the RTL: issue (address register, E+5), macro read (E+6), T1, T2, T3
with the verdict register (E+9), the write register (E+10) and the history
register (E+11, the bank write). Every stage computes from the state before
the edge.

* The tables, with their occupancy flops, are written at E+10 from the
  verdict register, the bank at E+11 from the write register. A read at the
  edge of a write returns the old word, as the macro models do.
* Issue waits only while the next edge writes the bank. There is no hold
  for a write of the tables alone.
* T2 replaces the row as read with the youngest of the verdict register
  (distance 2), the write register (3) and the history register (4) that
  wrote it, and the tables the same way. T3 then takes the verdict
  register (distance 1). The one operation that reads the tables on their
  write edge is four cycles behind the writer and finds it in the history
  register. An operation five cycles behind reads the new tables, and
  cannot read the bank on its write edge because issue waited.
* The dirty bits and the round-robin pointer are written at the verdict
  edge. The tracker (new entries and ``overwritten`` marks) is written at
  E+10, and the search for ways with a fill outstanding adds the fill
  that the verdict register is about to enter.
* A way is skipped as a victim only while a ``MISS`` entry for it is
  outstanding. A way with an ``RD`` outstanding can be evicted, and the
  allocation marks every entry of that way overwritten.
* A poison update takes its entry's ``overwritten`` flag when it issues,
  and adds the marks of the operations ahead of it as they pass: distance 5
  from the history register in T1, distances 2 to 4 from the verdict, write
  and history registers in T2, and distance 1 from the verdict register in
  T3. The tracker already holds every older mark when the update issues.

Completions come back in command order. A clean one frees its entry at
once. A poisoned one becomes a poison update, which frees the entry when it
moves into the write register.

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
P5), the four-cycle forwarding distance (faults P1 and P9), the table write
at E+10 (fault P6), the victim with an ``RD`` outstanding (the one-way run,
and fault P8) and the marks that a poison update collects (faults P4 and
P10). DR-01 is covered by the message model, which checks the poison of
every read, including a hit while its fill is outstanding (fault M5).

=======================  ======  ==========================================
Constant                 Value   Note
=======================  ======  ==========================================
sets                     1       one bank and one bucket
ways                     2       1 in the one-way run
lines                    3       so that a full set evicts; 2 with one way
requests                 3       2 with an injection, 4 in the one-way and
                                 four-request runs
merge buffer             3
tracker entries          3       as many as requests, so it never fills
injections               0       1 in the run with an injection
=======================  ======  ==========================================

The one-way run is the smallest in which a way with an ``RD`` outstanding
is evicted and its line then allocated to the same way again, which is what
the overwritten mark of an allocation is for. With two ways and no
injection that takes five requests. The four-request run has two ways and no liveness check: its
state search takes about a minute, and a trial with the liveness check was
stopped after a further minute with 5.3 million states still unproved.

The model leaves out a second set (so the set compares of the forwarding,
of the marks and of the fill search are not checked), single-bit errors
and scrubs, chunk masks (every poisoned completion becomes an update, where
the design starts one only for new poison), the merge-buffer chains and
poison merge, firmware flush, invalidate and ``QCLEAR``, the writeback
tracker and ``wbc`` (a pinned record stays pinned), the command, response
and event queues (the issue permission stands for them) and the error
events. Because of the cut sizes, no run has both two ways and a victim
with an ``RD`` outstanding whose line comes back to the same way, and no run
has three requests together with an injection.

Results
-------

Last run of ``make model``, all 23 checks as expected, 8 min 32 s in all
including 23 compilations of about 10 s each:

===========================================  ==========  ===========  ======  ========
Check                                        States      Rules fired  Time    Result
===========================================  ==========  ===========  ======  ========
messages (1 way, 4 requests)                 1,992,161   5,529,562    2 s     no error
messages, 2 ways                             1,248,503   3,411,998    1 s     no error
messages, 5 requests                         27,768,223  81,184,890   34 s    no error
pipeline (3 requests)                        236,002     975,980      28 s    no error
pipeline, 2 requests and 1 injection         111,088     454,824      12 s    no error
pipeline, 1 way and 4 requests               790,683     3,998,610    82 s    no error
pipeline, 4 requests, no liveness check      5,329,129   26,838,656   67 s    no error
===========================================  ==========  ===========  ======  ========

The five-request message run needs about 2 GB, the four-request pipeline
run about 0.5 GB. In the pipeline runs with the liveness check, that check
takes most of the time.

Each model is also built with a deliberate fault, and the script expects
every one of them to fail. Fault M3 is ``FAULT: 3`` in the message model,
P3 the same in the pipeline model. M6 runs with 5 requests, P2 in the run
with an injection and P8 in the one-way run; the others run at the first
size. The counterexample found first, and the state count at that point,
vary with the thread schedule. The table lists the error of the last run.

=====  ======================================================  ===============================================
Fault  Change                                                  Reported
=====  ======================================================  ===============================================
M1     no writeback hold                                       read returned stale data
M2     DDR5 queue writes the writeback's poison alone          read poison differs from the data it returned
M3     hold on every writeback of the line                     deadlock
M4     clean ``UNC_WR`` keeps the line's record                read poison differs from the data it returned
M5     read hit answered with the tag's poison alone           read poison differs from the data it returned
M6     allocation without the overwritten mark                 read poison differs from the data it returned
P1     T2 forwarding without the history register              T3 sees a row that differs from the reference
P2     uncorrectable way re-encoded on a row write             T3 sees a row that differs from the reference
P3     poisoned completion frees its entry on arrival          invariant "no poison on a clean line" failed
P4     ``overwritten`` copied when the completion arrives,     invariant "no poison on a clean line" failed
       no marks added
P5     no forwarding from the verdict register                 T3 sees a row that differs from the reference
P6     tables written with the bank at E+11                    T3 sees tables that differ from the reference
P7     issue stops while two special operations wait           liveness property "pipeline drains" violated
P8     allocation without the overwritten mark                 invariant "no poison on a clean line" failed
P9     tables forwarded without the history register           T3 sees tables that differ from the reference
P10    poison update without the distance-5 mark               invariant "no poison on a clean line" failed
=====  ======================================================  ===============================================

Findings and decisions
----------------------

The models hold the rules below. Where a rule differs from the first
wording of the specification or the interface document, the first wording
is kept as a fault, so the counterexample can be reproduced. Every
counterexample is the sequence of a directed testbench test. Lines A, B and
C are in one set. The message-model sequences have one way, the pipeline
ones two unless stated. Edge n is the model's n-th clock edge, and an
operation issued at n reads the bank at n+1, takes its verdict at n+4,
writes the tables and the tracker at n+5 and the bank at n+6.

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
is answered poisoned. A clean ``UNC_WR`` must clear the line's record, as a
clean write hit does.

**Poison of a writeback in DDR5 (M2).** The DDR5 queue writes the OR of the
writeback's poison and mask and those stored with the data read out of HBM.
The partition does not see a memory error that hits a dirty line in HBM,
so with the writeback's flag alone a clean write of A, a memory error on
its HBM copy, its eviction and a later read of A return corrupt data
flagged clean.

**Victim with an RD outstanding (M6, P8).** Only a fill keeps a way from
being a victim. A way with an ``RD`` outstanding can be evicted, because the
``RD`` runs first in the pseudo-channel, but its tracker entry must then be
marked overwritten by the allocation. Message model, five requests: a read
of A misses, a second read of A hits during the fill (``RD`` behind
``MISS``) and the fill completes. A clean write of B takes A's way, and a
clean write of A takes it back, evicting dirty B. An HBM error hits A before
the ``RD`` reads it, so the ``RD`` returns new poison. Without the mark its
poison update finds A in the way and poisons the tag over the clean data of
the write, and a fifth request, a read of A, is answered poisoned. The
pipeline model shows the same with one way: a poisoned write of A, a read
of A (``RD``), a clean write of B and a read of A (``MISS`` with clean
data), then the ``RD`` completes poisoned. With the old rule, where an
``RD`` also kept a way from being a victim, P8 passes the one-way run,
because an allocation then never finds an entry on its way. The
specification's Uncached paragraph still says "a completion outstanding".
The models go uncached only when every allocatable way has a fill
outstanding.

**Tables written at E+10 (P6, P9).** The first version of the pipeline
model wrote the tables with the bank at E+11 and so had to hold issue for a
cycle after a table-only write. The specification now writes the tables one
edge earlier, with no hold. Example (P6): a read of A is issued at 2 and
misses, a clean write of A issued at 8 hits during the fill, the fill
completes poisoned, and its update, issued at 9, only quarantines the set,
because the write has marked the entry overwritten. A read issued at 14,
five cycles behind the update, reads the tables at 15. With the tables
written at 14 it sees the quarantine. Written at 15 (P6), it reads the old
word on the write edge, no register holds the update any more, and a miss
would allocate instead of going uncached. The read four cycles behind a
writer reads on the write edge and takes the new tables from the history
register in T2. Without that source (P9), a read of A issued at 6, four
cycles behind a poisoned write of A that allocates, misses the new record.

**``overwritten`` at the update's verdict (P4, P10).** A poison update takes
its entry's flag when it issues and adds the marks of the operations still
ahead of it, distances 1 to 5. The tracker is written at E+10, so the mark
of an operation five cycles ahead reaches it at the edge the update issues,
too late for the update, and the history register still holds it when the
update is in its read stage. Example (P10): a read of A issued at 2 misses
with a poisoned fill, a clean write of A issued at 4 hits during the fill,
the fill completes at 8, and the update issues at 9. Without the distance-5
mark the update poisons A's tag over the clean data of the write. P4, which
copies the flag when the completion arrives and adds no marks, fails the
same way whenever the write's verdict comes after the completion.

**Mask of a poisoned line without its record.** A bucket holds one record,
so a poisoned line can be cached without one: a poisoned write of C takes
the record, a poisoned write of A finds it taken, and a clean write of C
frees it. A poisoned way whose line does not hold the bucket's record
reports mask ``0xFF``, whether the record belongs to another line or the
bucket is empty.

These choices were made for the models, and the RTL follows them:

* The dirty bits and the round-robin pointer are written at the verdict
  edge, so the next operation's T3 sees them without forwarding. The
  tracker is written at E+10, and the search for ways with a fill
  outstanding adds the fill in the verdict register.
* A read miss allocates its tag with poison 0, and the fill's poison update
  sets it.
* A poison update frees its tracker entry when it moves into the write
  register (E+10), whether or not it changed the row. The specification's
  "when its row is written" is one edge later, and either works.
* Forwarding in T2 takes three registers, the verdict register for
  distance 2, the write register for 3 and the history register for 4. The
  specification names only the write and history registers.

With the hold in place, dropping the record's poison from the known poison
of a read miss changed no result at four requests, because the completion
already returns the writeback's poison and mask. The model keeps it as the
specification states it.

Changes from the first version
------------------------------

* Victim: only a ``MISS`` entry keeps a way from being a victim, in both
  models. The allocation's overwritten mark, which could not matter before,
  is now checked by faults M6 and P8, and a one-way pipeline run was added
  in which the case is reached.
* Tables: written at E+10, one edge before the bank, with no issue hold for
  table-only writes. The hold and its fault (the old P6) are gone. P6 now
  writes the tables one edge late, and P9 drops the history register from
  the table forwarding.
* Forwarding: T2 takes distances 2 to 4 from the verdict, write and history
  registers and T3 distance 1 from the verdict register, as in the RTL. The
  second history register of the first version is gone. P1 now drops the
  history register in T2.
* Tracker: written at E+10 instead of at the verdict edge. A poison update
  takes the flag at issue and ORs the marks of distances 1 to 5 (fault P10
  drops distance 5). It used to read the tracker in T3.
* Sizes: the tracker has as many entries as there are requests, and a
  four-request run without the liveness check was added. The three-request
  run fell from 379,150 to 236,002 states: one history register fewer, and
  a write register that keeps only rows, tables and marks.
