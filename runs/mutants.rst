Mutants, first run
==================

The sign-off command's mutation check was run at the partition level
(``signoff run signoff/ic_regen.toml --only mutants``) on the RTL of the commit
that set ``SLOTS`` to 20, with the ten bench runs of that commit. It took 17
minutes on 8 cores.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1043 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survived
     - Other
   * - all modules (30)
     - 21
     - 9
     - 1 proved equivalent
   * - control logic (20)
     - 14
     - 6
     - 1 set aside

The control draw passes its bar of 70% and the draw over all modules misses
its bar of 85%. The survivors point at gaps in the runs, not at the design:

- a user with a frame offset of 0, whose boundary falls on ``frame_start``
  (``slot_engine``)
- the capture of a process's first soft values for one user and process
  (``symbol_fetch``)
- queue reservation and the release step at SF 128 and SF 256
  (``regen_queue``)
- the descriptor fill for one user and frame index, and a descriptor clock gate
  held off (``job_rx``)
- registers whose reset was removed (``job_valid_q``, ``bank_enable``,
  ``slot_f``, a synchronizer's first stage), which only a random start state
  and an access right after reset can show
- the ring acknowledge held low in one branch (``ring_regs``)

Each survivor is answered by a better test, and the design is left as it is.
The miss stands in ``signoff/pending`` until the check passes.

The same check at the top level stopped before drawing any mutant, because the
``messages`` run failed on the RTL as Yosys reads it (one residual sample one
step off at beat 1,550) while it passed on the RTL as written. The cause was a
write of a user's four stale bits at a base that follows the user number
(``stale[4*user_index +: 4] <= 4'hF`` in ``cancel_sched``). Yosys turns it into
a shift whose part-select starts at a negative index, and Verilator reads such a
select from bit 0, so a ``USER`` write cleared the stale bits of every user but
user 0 in the synthesis reading. The write now sets each user's bits at a fixed
base, which both tools read alike, and the check then ran to its end:

.. code-block:: text

   all: 80 % (at least 85), 24 of 30 caught

The control draw passed. One survivor makes a ``USER`` write also set the stale
bits of every other user, which no run notices yet: a run that writes
``USER[u]`` and then sends a failed job for another user whose bit is clear
would catch it.

Second run, with better runs
----------------------------

The runs were extended from the survivors: every user of partition 0 in the
frames run now passes the queue release edge (refused at user chip 16,600 and
taken at 16,645), one user runs an SF 128 job, every user moves a finger after
its boundary, a user at offset 0 was added, every writable register is filled
and read back around a core reset, and the counters count before a reset that
must clear them. The workload's burst count had been written for 28 slots, so
``combine_cycles`` read 2.008; counted right it is 1.987.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``ic_regen``
     - 23 of 30 (77%)
     - 17 of 20 (85%)
   * - ``ic_top``
     - 24 of 30 (80%)
     - 17 of 20 (85%)

Survivors that no run within the bench's time can show, each with its reason:

- a repeated ring access with the same address and data, or read data taken a
  few cycles later, of a register that does not change in that window
  (``ring_regs``)
- registers whose reset was removed but that follow an input which is 0 in
  reset, or are reloaded every cycle (``job_valid_q``, ``slot_f``,
  ``bank_enable``, the request synchronizer's first stage)
- the descriptors of user frames 2 and 3, which need two and three frames of
  stream (about 2.3 and 4.6 million cycles more)

Survivors that a short run can still reach are listed in
``signoff/pending`` until better runs catch them. The last commit of runs
aimed at four of them was not measured again.

Third run, answering the survivors of both levels
-------------------------------------------------

The check was run at both levels with four threads on a snapshot of commit
6b93856, and again on commit 007fbe5, which carries the runs below and the
coarser symbol fetch gating. The draws were the same at both commits apart
from renumbering. The partition took 1,383 s and the top 1,716 s.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1383 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  mutants      2 of 3 items passed, 1716 s
           fail pending/*: nothing fails under the pending row ic_top:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
   * - ``ic_regen``
     - 6b93856
     - 23 of 30 (77%)
     - 18 of 20 (90%)
   * - ``ic_regen``
     - 007fbe5
     - 24 of 30 (80%)
     - 18 of 20 (90%)
   * - ``ic_top``
     - 6b93856
     - 25 of 30 (83%)
     - 18 of 20 (90%)
   * - ``ic_top``
     - 007fbe5
     - 28 of 30 (93%)
     - 17 of 20 (85%)

These survivors are now caught:

- Slot 5's working user with bit 1 dropped in the stage B user select
  (partition). The second run read this mutant as a slot above ``SLOTS``, but
  Yosys lays the slot array out from slot 19 down and selects it with the
  inverted slot number, so bit 79 of the select's input is slot 5. In the
  workload, slots 4 to 7 of every partition now belong to local user 6, whose
  select then also picks local user 4 at another offset.
- Partition 1's descriptor fill for user 6 and frame index 0 with bit 0 of the
  header's user inverted (top). The same workload change catches it.
- A ``USER`` write that also sets user 12's stale bits (top). After a ``USER``
  write of an unowned user, every failed workload user now sends a late
  retransmission of its running process, which must be combined.
- Partition 2's soft bank 2 read with its read enable inverted (top). The short
  runs regenerate only symbols 0 to 15 of a process, which all lie in bank 0.
  The frames run now regenerates a failed SF 64 user in partitions 1 and 2
  over the whole frame.
- Partition 3's running queue count that never decreases (top, control, drawn
  at 007fbe5). Slotless users of partitions 1 to 3 in the frames run now hold an
  SF 64 passed job and send their frame 1 job at user chip 16,700, which the
  mutant refuses and counts in ``CNT_QUEUE_FULL`` (packet 147). This was checked
  with the mutant's own run, not with a new full check, so the top's control
  draw should now read 18 of 20.

These survivors cannot be shown by a run of the bench's length:

- The request's acknowledge, which holds for one cycle in three (both levels).
  The access is repeated with the same address and data while the request is
  still synchronized. A repeated write stores the same value, and a repeated
  read or clear differs only when the register changes within those few
  cycles, which no ring access can be timed to. The top's read data captured
  in every cycle but the read's (control) fails to show for the same reason.
- Registers without their reset that are reloaded in every cycle from an input
  that is 0 in reset (``job_valid_q``, ``slot_f``, ``bank_enable``, the request
  synchronizer's first stage).
- State that only a user's frame 2 or later reads: the descriptor gate of user
  4 and frame index 2, the first bit kept for a passed job of frame index 2,
  bit 1 of the user frame in the stage B select, and user 1's frame index 3
  filled by other users' headers. An enabled slot's user is never in frame -1,
  because working copies load at the user's frame boundary, and a finger adds
  zero before its first restart. Frame 2 needs about 2.3 million cycles more
  than the frames run.
- Partition 2's SF 128 release step at user chip 272 instead of 256 in every
  4,096 chips. A running SF 128 job holds at most 10 entries, so any pending
  job fits whatever its release count, and the count at the frame's end is 9
  either way.

``ic_top`` now passes both bars. The partition's draw over all modules keeps
six survivors that no short run can show, two more than its bar allows, so
``ic_regen`` stays at 24 of 30 in ``signoff/pending``.

Fourth run, with the start count
--------------------------------

The runs were rewritten around the start count of the Start count run record,
and the check was run at both levels with four threads on each of the commits
below. At c027cf6 the partition took 1,228 s and the top 1,399 s, and coverage
stayed at 99.28% of lines and 98.77% of branches (partition) and 99.49% and
99.20% (top).

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1228 s
           fail pending/*: nothing fails under the pending row ic_regen:mutants: remove the row
   PASS  mutants      2 of 2 items passed, 1399 s

The partition's only failing item was its pending row. With the row removed,
the check on 7e1b29e, which has the same RTL and runs as c027cf6, passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1214 s
           note: survivor 2 (all): rtl/common/ring_regs.sv:46: u_ring_regs.cross_ack stuck at 0 in 'cross_ack <= 1'b0;', in the logic of u_ring_regs.cross_ack

The frames run now starts in frame 1, so users regenerate in frames 1 and 2
and judge frame 3 jobs.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
   * - ``ic_regen``
     - 05f6ded
     - 26 of 30 (87%)
     - 18 of 20 (90%)
   * - ``ic_regen``
     - a4f30c0
     - 26 of 30 (87%)
     - 19 of 20 (95%)
   * - ``ic_regen``
     - c027cf6
     - 26 of 30 (87%)
     - 19 of 20 (95%)
   * - ``ic_top``
     - 05f6ded
     - 28 of 30 (93%)
     - 18 of 20 (90%)
   * - ``ic_top``
     - a4f30c0
     - 28 of 30 (93%)
     - 18 of 20 (90%)
   * - ``ic_top``
     - c027cf6
     - 28 of 30 (93%)
     - 19 of 20 (95%)

The four survivors that needed a user's frame 2 are caught at 05f6ded: the
descriptor gate of user 4 and frame index 2, the first bit kept for a passed
job of frame index 2, bit 1 of the user frame in the stage B select, and user
1's frame index 3 filled by other users' headers, which now makes user 1's own
frame 3 job busy.

Two survivors came with the new runs, and each got a better test:

- Bit 0 of the partition's frame increment stuck at 0 (control). The frames run
  steps only from frame 1 to frame 2, where that bit is 0 either way.
  ``ring_refused`` now starts 100 chips before a frame wrap with a user at
  offset 0, whose frame 1 job the mutant never finds. Caught at a4f30c0.
- The first bit kept for partition 1's local user 2 and frame index 2 never
  set (top, control). Only a passed job's restart chip reads that bit, and
  only when the job's bit 0 is 1. Partition 1's soft user in the frames run now
  takes a passed job with bit 0 set for its second frame, and the workload sets
  bit 0 of every passed job. A bench built with this mutant fails the frames run
  at beat 78,534, the user's restart chip.

The partition's draw over all modules keeps four survivors, the four that no
run of the bench's length can show (the repeated ring access, and the
registers without reset on ``job_valid_q``, ``slot_f`` and the request
synchronizer's first stage), so ``ic_regen`` meets its bar and leaves
``signoff/pending``.


Table gates (gate-2)
--------------------

The table gates of `Table gates for the bench time <bench_gating.rst>`_ changed
the text of the partition registers, the finger estimates and the slot working
copies, so the draw moved. The check ran at both levels with three or four
threads on ee2bc23, beside the flow:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 502 s      (ic_regen)
           note: survivor 1 (all): rtl/common/ring_regs.sv:46: u_ring_regs.cross_ack stuck at 0 in 'cross_ack <= 1'b0;', in the logic of u_ring_regs.cross_ack
           note: survivor 7 (all): rtl/regen/ic_regen.sv:68: job_valid_q is never reset
           note: survivor 16 (all): rtl/common/sync_2ff.sv:11: u_ring_regs.u_req_sync.meta is never reset
           note: survivor 19 (all): rtl/regen/symbol_fetch.sv:212: u_symbol_fetch.slot_f is never reset
           note: survivor 103 (control): rtl/regen/bank_arbiter.sv:46: u_bank_arbiter.bank_enable is never reset
   PASS  mutants      2 of 2 items passed, 1114 s     (ic_top)
           note: survivor 5 (all): rtl/regen/regen_queue.sv:60: bit 4 of a constant inverted in 'chip_here[11:0] == 12'd256', in the logic of u_regen2.u_regen_queue.g_user[3].release_step (Yosys's $eq, pin B, bit 4 of 9)
           note: survivor 7 (all): rtl/common/ring_regs.sv:46: u_ring_regs.cross_ack stuck at 0 in 'cross_ack <= 1'b0;', in the logic of u_ring_regs.cross_ack
           note: survivor 9 (all): rtl/regen/regen_regs.sv:140: u_regen1.u_regs.g_slot[7].user is never reset
           note: survivor 94 (control): rtl/common/ring_regs.sv:62: u_ring_regs.reg_read inverted as the condition of 'cross_read_data <= reg_read_data;', in the logic of u_ring_regs.cross_read_data
           note: survivor 100 (control): rtl/regen/regen_regs.sv:98: u_regen3.u_regs.g_user[7].code_write stuck at 1

The partition keeps the same four survivors over all modules (26 of 30) and
one in control logic (19 of 20). The top had 27 of 30 and 18 of 20, above its
bars, and two of its survivors got a better test:

- Survivor 9, the user field of partition 1's slot 7 without reset. Every run
  writes that slot before it is read or used. The frames run now reads every
  configuration register of every partition right after the power-on reset,
  before the configuration.
- Survivor 100, partition 3's user 7 code register written by every register
  write. The frames run now reads every partition configuration register
  again at chip 24,000, after the finger moves, where the ring is otherwise
  idle, so each register must hold its own last write or its reset value.

The mutant bench of that check, run with ``+signoff_mutant=9`` and
``+signoff_mutant=100`` on the new frames case (commit 852556e), fails: mutant
9 at ring packet 77 (slot 7 of partition 1 read back as 0x700), mutant 100 at
ring packet 456 (user 7's code of partition 3 read back as 0x28). The same
bench with no mutant passes. The check at both levels on 852556e (three
threads each, beside the flow) then gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 611 s      (ic_regen, the same five survivors)
   PASS  mutants      2 of 2 items passed, 1269 s     (ic_top)
           note: survivor 5 (all): rtl/regen/regen_queue.sv:60: bit 4 of a constant inverted in 'chip_here[11:0] == 12'd256', in the logic of u_regen2.u_regen_queue.g_user[3].release_step (Yosys's $eq, pin B, bit 4 of 9)
           note: survivor 7 (all): rtl/common/ring_regs.sv:46: u_ring_regs.cross_ack stuck at 0 in 'cross_ack <= 1'b0;', in the logic of u_ring_regs.cross_ack
           note: survivor 94 (control): rtl/common/ring_regs.sv:62: u_ring_regs.reg_read inverted as the condition of 'cross_read_data <= reg_read_data;', in the logic of u_ring_regs.cross_read_data

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
   * - ``ic_regen``
     - ee2bc23 and 852556e
     - 26 of 30 (87%)
     - 19 of 20 (95%)
   * - ``ic_top``
     - ee2bc23
     - 27 of 30 (90%)
     - 18 of 20 (90%)
   * - ``ic_top``
     - 852556e
     - 28 of 30 (93%)
     - 19 of 20 (95%)

Two survivors stay, each with its reason:

- Survivor 5 moves partition 2's user 3 release of a running SF 128 job from
  user chip 256 + 4,096 k to 272 + 4,096 k. This reasoning, which no proof has
  checked, finds no input that shows it. The count differs only in the 16
  chips after each release, from user chip 4,352 on, when the previous frame's
  job has left the queue. The running SF 128 passed job then holds at most 10
  of the 32 entries and the largest job needs 20, so a new job either fits or,
  with the next frame's job already taken, is busy, whatever the count. The
  count released by the end of the frame is nine either way.
- Survivor 94 takes the top's read data in every cycle but the read's own,
  so a read returns the register as it stands a few cycles later, when the ring
  side samples it. Only a register that moves in those cycles shows it, and the
  bench cannot place a ring read on a given core cycle: the case generator
  refuses a read of the chip count during the stream because the ring crossing
  leaves its value open over nine chips.
