Table gates for the bench time (gate-2)
=======================================

Cause
-----

The ten runs of the top-level testbench took 46 s together against the
specification's 40 s when run one after another (bench-6), and 57 and 61 s in
the sign-off runs of release-4, where the bench runs beside other checks. The
frames run took 33.5 s of it. It needs a whole 38,400-chip frame, 1.19 million
core cycles, and its stream is only 2.7% longer than one frame, so the run's
length cannot fall much. The bench profile (profile-1, `Bench profile
<bench_profile.rst>`_) put about three quarters of the time in the clock gate
cell's model and in the scheduling of each gated clock, and gate-1 (`Coarser
clock gating for the testbench <clock_gating.rst>`_) found that the cost does
not follow the number of gates: some classes of gates cost far more than
others.

Trials
------

Each trial is a scratch copy of the repository in which one or more classes of
the partition's gates are removed and each register group they served loads
through its own enable instead. The bench was built with the flags and models
of the sign-off bench check (``--binary --timing``, ``--x-assign unique``,
``--x-initial unique``, ``OPT_FAST=-O1``), and every trial passed the frames
and workload runs with ``SUMMARY failures=0 mismatches=0`` and ``FIGURE
combine_cycles 1.987``. Times are the frames run's wall time, one run at a
time. Round A ran on an otherwise idle machine, twice; round B ran beside the
partition's flow on eight threads, so only its ratios count.

.. list-table::
   :header-rows: 1

   * - Gates removed in each partition (round A)
     - Gates left
     - ``test=frames`` (s)
   * - none
     - 183
     - 37.4, 36.2
   * - partition registers (start count, user code, offset and gain, slot configuration)
     - 138
     - 27.4, 27.3
   * - as above, and the finger estimates
     - 98
     - 22.2, 21.0
   * - partition registers and job buffer entries and descriptors
     - 90
     - 22.2, 24.2
   * - partition registers, finger estimates, job buffer entries and descriptors
     - 50
     - 14.3, 17.9
   * - as above, and the code state
     - 30
     - 13.0
   * - every gate but the symbol fetch's three table gates
     - 3
     - 11.6

The partition registers alone in two halves gave 29.9 s (slot configuration)
and 33.8 s (start count, user code, offset and gain), so the classes do not
add up either.

Round B started from the change below (one gate for the partition registers
and one for the finger estimates) and removed one more class at a time:

.. list-table::
   :header-rows: 1

   * - Removed as well (round B)
     - ``test=frames`` (s)
   * - nothing
     - 25.3
   * - job descriptors (32 gates, about 576 bits)
     - 22.2
   * - job buffer entries (16 gates, 1,040 bits)
     - 18.8
   * - slot working copies (20 gates, 240 bits)
     - 20.9
   * - all three
     - 14.4

Change
------

A gate for each register of a table that is written one entry at a time and
seldom saves little power, because the table's clock runs in few cycles even
with one gate for the whole table. Three such tables of the partition now have
one gate each, which opens only in the cycles that can write the table, and
every entry holds through its own enable, as the symbol fetch's narrow tables
already did:

- the partition registers (``regen_regs``): start count, user code, offset and
  gain, and slot configuration, 644 bits, opened by any register write
  (commit fb0b8d8, 45 gates become one);
- the finger estimates (``finger_mac``): two antennas for each slot, 960 bits,
  opened by an applied estimate word, at most one a chip (commit fb0b8d8, 40
  gates become one);
- the slot working copies (``slot_engine``): 240 bits, opened in the first
  cycle of each chip, the only cycle that loads a copy (commit ee2bc23, 20
  gates become one).

Each per-entry enable keeps the condition that opened its old gate, so an
entry loads in exactly the cycles it did before, whatever its table's gate
does. The job buffer entries and descriptors keep their gates: the job buffer
is written in every cycle of a decoder burst, and the two classes would cost
about 1,600 more bits of hold logic. The frames run of a scratch build at
ee2bc23 took 18.2 s, against 20.6 s at fb0b8d8 in the same minute.

Results
-------

Synthesis (``make synth``) of ee2bc23 gives the partition 33,718 logic cells
and 81 clock gates, against 30,177 and 183 before: each held bit costs about
two cells, as gate-1 found. The partition's outline, set from the measured
area, grew from 2,265.6 x 963.9 um to 2,299.2 x 979.0 um, and the top's die
from 4,591.2 x 2,294.5 um to 4,658.4 x 2,328.5 um.

bench-7 is ``signoff run signoff/ic_top.toml --only
lock,design,bench,coverage,mutants -j 4`` on ee2bc23, beside the same command
for the partition and the flow of both levels on eight threads (load average
about 14 on 15 cores). The ten runs passed, and their wall times add up to
28.7 s (the frames run 20.8 s); the partition's copy of the same bench took
28.0 s. bench-8 is the same command on 852556e, whose frames run also reads
back every partition register (see the Mutants run record): 33.6 s in all, the
frames run 25.6 s, at a load average of about 12.

The whole flow of both levels and sign-off then ran on ee2bc23's RTL (route-6,
route-top-7, signoff-regen-9 and signoff-top-10, with ``--record``, since every
recorded figure moved), and again on a fresh clone of 852556e (release-5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release-4)
     - After (release-5)
   * - bench runs in the partition's sign-off run (s)
     - 57
     - 34.4
   * - bench runs in the top's sign-off run (s)
     - 61
     - 23.8
   * - partition logic cells
     - 30,177
     - 33,718
   * - partition placed cells
     - 40,662
     - 44,787
   * - partition power (mW)
     - 28.1
     - 26.7
   * - partition clock power (mW)
     - 15.5
     - 14.0
   * - top power, with the partitions (mW)
     - 136.2
     - 130.9
   * - sign-off setup, partition and top (ns)
     - +1.070, +0.387
     - +0.631, +0.481
   * - sign-off hold, partition and top (ns)
     - +0.073, +0.072
     - +0.039, +0.104

Sign-off's power comes from the workload run's activity. The partition's clock
power fell by 1.4 mW. The likely reason, not separated in a run of its own, is
that 102 fewer gates take the core clock on every edge, while the three tables'
registers are still clocked only in cycles that can write them.

The sign-off bench check prints no note: each level's ten runs take less than
40 s, where before it printed ``the runs took 46 s in all; over 40 s makes
gatesim and mutants slow``.
