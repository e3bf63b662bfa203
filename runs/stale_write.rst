USER write against the stale bit
================================

Cause
-----

The cancel scheduler looks a header's user up in the cycle in which it takes
the word, but used the stale bit of the header's user and process only as the
header left the judge stage. That is one cycle later, or later still while the
partition's queue is full. A ``USER[u]`` write that lands in the lookup cycle,
or while the header waits, sets the user's four bits in between. The header
was decoded with the old table entry and stands before the write, so the bit
it meets was wrong in two ways:

* The forwarded failed job cleared the bit that the write had just set. The
  user's next failed retransmission then went to the new partition without
  ``new_data`` and was added to the soft values that an earlier owner had
  left there.
* The job took its ``new_data`` flag from the bit that the write had set. A
  failed job whose bit was clear then went to the old partition with
  ``new_data`` set, and its soft values there were written plainly instead of
  combined.

The reference model judges a message at one moment, so it never showed either.

Bench run
---------

The run ``stale_write`` moves user 31 from partition 0 to each of the 24
local users of partitions 1 to 3, after a failed job at home has cleared its
bit. A late retransmission of zeros is swept over the write, which lands from
6 cycles after its header is taken to 8 cycles before (16 moves), and held in
the judge stage behind partition 0's full queue while the write lands (8
moves). A second retransmission follows each move, and the residual shows
whether it was written plainly at the new partition. On the RTL of d6970b9 the
run fails at the move whose write lands in the lookup cycle:

.. code-block:: text

   MISMATCH beat 212 a0_i: expected 00e (14), got 00f (15)
   CHECK FAILED at core cycle 29051: residual of beat 212 differs
   SUMMARY failures=5 mismatches=5
   BENCH FAIL
   FAIL  bench        14 of 15 items passed, 34 s

That run could not see the second half, because partition 0 held no finger
for user 31. In 85c0069 each held move starts from its own local user of
partition 0 (locals 0 to 7), which keeps one finger, and the move's clearing
job is the on-time job of that local user and the last write of its process
there. Partition 0 must combine the zeros and leave those values. On the RTL
of fe2910d the two held moves whose write lands after the lookup and before
the header leaves write the zeros plainly:

.. code-block:: text

   MISMATCH beat 60 a1_i: expected 024 (36), got 023 (35)
   CHECK FAILED at core cycle 30511: residual of beat 60 differs
   SUMMARY failures=5 mismatches=5
   BENCH FAIL
   FAIL  bench        14 of 15 items passed, 36 s

Fix
---

Commit fe2910d adds the flag ``judge_rewritten``, set when a write to the
judged user lands in the lookup cycle or during the wait, and keeps the clear
off while it is set. Commit b03febe reads the bit at the lookup instead of as
the header leaves, and holds it in ``judge_stale`` for the ``new_data`` flag.
The clear or set of a header that leaves the judge stage in the lookup cycle
is passed on when it names the same user and process, because that header
came first. A ``USER`` write in the lookup cycle is not, because it comes
after the new header. The clear still reads no bit, so the 128-bit read stays
off the path into the stale bits.

Commit 7606e51 tests the set that is passed on. After the moves, user 31
sends a first transmission without payload, dropped for its length, directly
followed by a failed retransmission of the same process, which the scheduler
takes in the cycle in which the first header leaves. That retransmission must
be written plainly at partition 3. In a Verilator build of a copy of b03febe
whose lookup ignores the leaving header's set, the run fails:

.. code-block:: text

   MISMATCH beat 500 a1_q: expected 020 (32), got 021 (33)

On 7606e51 the run passes with the rest of the bench at both levels:

.. code-block:: text

   SUMMARY test=stale_write cycles=41041 beats=720 compared=720 timed=720 ignored=0
   SUMMARY failures=0 mismatches=0
   BENCH PASS
   PASS  bench        15 of 15 items passed, 35 s

Results
-------

The bench times are the sign-off bench check's on 15 cores. The load moves
them by several seconds from run to run, so the checks of fc13c86 (the RTL and
case of fe2910d) and of 7606e51 were run back to back at a load average of 9
to 11, with the simulation's share in brackets. The columns of d6970b9 and
fe2910d keep the figures of the first record, taken at a load average of 10 to
18. The ``stale_write`` run alone takes 0.5 to 1.1 s with either version of
its case file.

.. list-table::
   :header-rows: 1

   * - Figure
     - d6970b9
     - fe2910d
     - b03febe and 7606e51
   * - ``stale_write`` run, first version
     - fails at beat 212
     - passes
     - passes
   * - ``stale_write`` run, with the held moves observed (85c0069)
     - not run
     - fails at beat 60
     - passes, 720 beats, 41,041 cycles
   * - bench check, ``ic_top``
     - 34.1 s, 14 of 15 items
     - 33.2 s, and 41.2 s (30.4 s) back to back
     - 41.7 s (32.3 s), 15 of 15 items
   * - bench check, ``ic_regen``
     - not run
     - 37.6 s, and 41.5 s (28.4 s) back to back
     - 40.8 s (28.4 s), 15 of 15 items
   * - ``ic_top`` own logic, ``make synth-top``
     - 13,578 logic cells, 4,157 flops, 294,421 um2
     - 13,557 logic cells, 4,158 flops, 294,721 um2
     - 13,570 logic cells, 4,159 flops, 295,101 um2
   * - ``ic_top`` coverage, lines and branches
     - 99.49% and 99.22%
     - 99.49% and 99.22%
     - 99.49% and 99.22%
   * - ``ic_top`` mutants, all and control
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20

On 7606e51 ``scripts/xcheck.sh`` passes, and ``scripts/latency.sh`` gives 3
cycles on both paths in all 11 runs, 360 stream samples of them in
``stale_write``. The coverage and mutants figures come from one sign-off run
with ``--only lock,design,bench,coverage,mutants -j 4`` on 7606e51, which took
939 s for the mutants. Its draw holds no mutant of the lookup. The survivors
are the release chip constant in ``regen_queue`` and ``cross_ack`` and
``reg_read`` in ``ring_regs``.

Open
----

Only the held moves show the zeros job's own ``new_data`` flag. The swept
move whose write lands in the lookup cycle is seen through its second
retransmission alone, because partition 0 has one local user for the 16
swept moves and later moves write its processes again. The offsets of both
sweeps are set for this RTL's ring and link latency, so a change to either
must move them.

The clear that is passed on at the lookup never meets a header. A forwarded
message always carries at least three payload words, so the word taken as its
header leaves is a payload word, whose bit is not used. Only the set of a
dropped header acts on a job, and a mutant of the clear's arm cannot fail a
run.

Both levels' bench checks take about 41 s at that load with or without this
change, of which 28 to 32 s are the runs, so the check's build leaves little
room.

The Interface document's Scheduling section and the Verification document do
not yet state which messages a ``USER`` write comes after, or list the
``stale_write`` run. The partition's coverage and mutants, gate-level runs,
timing of the new lookup path and the layout were not run on this change.
