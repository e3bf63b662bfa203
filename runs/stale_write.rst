USER write against the stale bit
================================

Cause
-----

The cancel scheduler looks a header's user up in the cycle in which it takes
the word, and the forwarded failed job cleared its stale bit as the header left
the judge stage, one cycle later, or later still while the partition's queue
was full. A ``USER[u]`` write that landed in the lookup cycle, or while the
header waited, set the user's four bits and was then overwritten by that clear.
The header had gone to the old partition, so the user's next failed
retransmission went to the new partition without ``new_data`` and was added to
the soft values that an earlier owner had left there. The reference model
judges a message at one moment, so it never showed the fault.

The new bench run ``stale_write`` moves user 31 from partition 0 to each of the
24 local users of partitions 1 to 3, after a failed job at home has cleared its
bit. A late retransmission of zeros is swept over the write, which lands from 6
cycles after its header is taken to 8 cycles before (16 moves), and held in the
judge stage behind partition 0's full queue while the write lands (8 moves). A
second retransmission follows each move, and the regenerated residual shows
whether it was written plainly. On the RTL of d6970b9 the run fails at the move
whose write lands in the lookup cycle:

.. code-block:: text

   MISMATCH beat 212 a0_i: expected 00e (14), got 00f (15)
   CHECK FAILED at core cycle 29051: residual of beat 212 differs
   SUMMARY failures=5 mismatches=5
   BENCH FAIL
   FAIL  bench        14 of 15 items passed, 34 s

The bench stops at the fifth mismatching beat, so the held moves were not
reached in that run. In a Verilator build of the same RTL, a copy of the case
without the 16 swept moves fails at beat 386, the move whose write lands in the
cycle in which its header waits.

Fix
---

Commit fe2910d adds one flop, ``judge_rewritten``, set when a write to the
judged user lands in the lookup cycle or during the wait, and keeps the clear
off while it is set. The header stands before the write, and the write's bits
stand for the user's next job. The run then passes with the rest of the bench:

.. code-block:: text

   SUMMARY test=stale_write cycles=37225 beats=720 compared=720 timed=720 ignored=0
   SUMMARY failures=0 mismatches=0
   BENCH PASS
   PASS  bench        15 of 15 items passed, 33 s

Results
-------

The bench times are the sign-off bench check's, at a load average of 10 to 18
on 15 cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d6970b9)
     - After (fe2910d)
   * - ``stale_write`` run, ``ic_top`` bench
     - fails at beat 212
     - passes, 720 beats, 37,225 cycles
   * - bench check, ``ic_top``
     - 34.1 s, 14 of 15 items
     - 33.2 s, 15 of 15 items
   * - bench check, ``ic_regen``
     - not run
     - 37.6 s, 15 of 15 items
   * - ``ic_top`` own logic, ``make synth-top``
     - 13,578 logic cells, 4,157 flops, 294,421 um2
     - 13,557 logic cells, 4,158 flops, 294,721 um2
   * - ``ic_top`` coverage, lines and branches
     - 99.49% and 99.22% (mutants-7)
     - 99.49% and 99.22%
   * - ``ic_top`` mutants, all and control
     - 28 of 30 and 19 of 20 (mutants-7)
     - 28 of 30 and 19 of 20, with one mutant of
       ``judge_rewritten`` caught

After the change ``scripts/xcheck.sh`` passes, and ``scripts/latency.sh``
gives 3 cycles on both paths in all 11 runs, 360 stream samples of them in
``stale_write``. The coverage and mutants figures come from one sign-off run
with ``--only lock,design,bench,coverage,mutants`` on fe2910d, which took
1,257 s for the mutants on three cores.

Open
----

The header still takes its ``new_data`` flag from the stale bit as it leaves
the judge stage, so a header that meets such a write goes to its old partition
with ``new_data`` set, although it stands before the write. Where the bit was
clear before the write, its soft values there are written plainly instead of
combined. No
other user's values are touched, and the run does not check it, because its old
partition holds no slot for the user. The offsets of the sweep are set for this
RTL's ring and link latency, so a change to either must move them. The
partition's coverage and mutants, gate-level runs and the layout were not run
on this change.
