Mutant runs
===========

The first mutant check on the passing bench (merge buffer at 24 entries)
caught too few at the top::

    fail all: 70 % (at least 85), 21 of 30 caught
    fail control: 55 % (at least 70), 11 of 20 caught

Most survivors sat in ``u_partition1`` to ``u_partition3``: a stuck bit in a
writeback tracker's allocation index, a completion tracker entry that stayed
valid, a merge buffer's bank-busy check, a response credit count. The runs
checked the first partition closely and the others only through the
scoreboard. The bench then checked every partition's commands, credits and
writeback hold in every run, which gave 26 of 30 and 15 of 20 at the top.

At the partition level the same bench caught 25 of 30. The survivors needed
tests that the runs did not have: a read that takes a write's mask from the
merge buffer while the bucket's record belongs to another line, records in
every one of the 128 buckets, a poison update with each mask bit set, a
writeback report clearing a record while lookups of that bucket are in the
pipeline, and a firmware operation that keeps its own fields while another
partition's operation is written. Two runs were added (``buckets`` and
``updates``) and the firmware run extended.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``hbm_tag_ctrl``, all / control
     - 21 of 30 / 11 of 20
     - 27 of 30 / 16 of 20 (8e576d1)
   * - ``tag_partition``, all / control
     - 25 of 30 / 15 of 20
     - 29 of 30 / 18 of 20 (8e576d1)

On a8f9bb2 the remaining partition survivors were the latch of one dirty-array clock gate
(set 384) stuck open, which lets that set's dirty bits take every other set's
write, and the capture enable of the firmware operation's fields. Both want
better tests: dirty lines in many sets evicted after writes elsewhere, and a
firmware operation whose fields change while it waits.

Deadlock found by the mutant tests
----------------------------------

One of the new ``updates`` steps sends 64 reads of lines that DDR5 holds
poisoned to one partition, so that every completion tracker entry waits on a
completion with new poison. Five were answered and the other 59 never were:
issue select required a free tracker entry for every operation, so the
poison updates that free the entries could not issue, their queue filled, and
the completion input stopped returning credits. Special operations now issue
on a permission without the tracker term (commit 8e576d1), and the step
passes. With 63 outstanding reads the old design had passed.
