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
- the working user of slot 26, which does not exist at ``SLOTS`` = 20 although
  the select is 32 entries wide
- the descriptors of user frames 2 and 3, which need two and three frames of
  stream (about 2.3 and 4.6 million cycles more)

Survivors that a short run can still reach are listed in
``signoff/pending`` until better runs catch them. The last commit of runs
aimed at four of them was not measured again.
