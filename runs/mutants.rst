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
``messages`` run fails on the RTL as Yosys reads it (one residual sample one
step off at beat 1,550) while it passes on the RTL as written. A reading of the
top's RTL that differs between the simulator and synthesis is a design fault,
and it is open.
