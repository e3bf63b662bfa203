Release run with table gates
============================

``make pnr handoff`` and then ``make signoff`` were run on a fresh clone of
commit 852556e with an empty build folder and 8 threads. That commit has the
table gates of the Table gates for the bench time record (fb0b8d8 and
ee2bc23) and the frames run's register read-backs. ``make pnr handoff`` took
68 minutes, beside the working build's sign-off and the mutant checks. The
sign-off steps ran on the same clone after a pull of 53709c0, which changes
only ``runs/signoff.csv`` and records, so that the record check compares the
figures that signoff-regen-9 and signoff-top-10 wrote; ``make`` found every
layout up to date.

.. code-block:: text

   == signoff-regen: PASS in 833 s
   == signoff-top: PASS in 1314 s
   == scan-shift: PASS in 398 s
   == flat-timing: PASS in 177 s
   == xcheck: PASS in 2 s
   == floorplan-regen: PASS in 2 s
   == floorplan-top: PASS in 1 s
   == antenna-strict: FAIL in 1144 s (listed in signoff/pending)
   == rc_correlation: FAIL (listed in signoff/pending)
   == stage_margins: PASS

Layouts
-------

The final DEFs of both levels equal those of the working build's route-6 and
route-top-7 line for line, and so do the final netlists. The partition's ECO
stage found 10 gates above 95% of an antenna limit and left none; the top's
found 106 late-joined partition inputs and 5 gates near a limit, and left 13
inputs joined only on Metal5, with at most 27.4 um of wire below it, and no
gate near a limit. Global routing ended with no overflow and detailed routing
with no marker at either level.

.. code-block:: text

   SIGNOFF PASS ic_regen: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ic_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's own
folder. The record check passed at both levels (16 of 16 items each).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Bench runs
   * - ``ic_regen``
     - +0.631
     - +0.039
     - 26.7
     - below 40 s, no note
   * - ``ic_top``
     - +0.481
     - +0.104
     - 130.9
     - below 40 s, no note

Flat timing and scan
--------------------

.. code-block:: text

   flat: mode  corner     setup    hold      setup    hold      setup    hold
   flat: func  slow      0.498   0.133      1.973   0.801      5.234   0.204
   flat: func  fast      2.748   0.004      3.176   0.248      6.982   0.061
   flat: shift slow      3.250   0.133      3.250   0.801     23.993   0.205
   flat: shift fast      6.649   0.004      6.649   0.248     25.189   0.061
   scan: ic_top: the chains hold all 33785 scan flops
   scan: PASS every chain of ic_regen and ic_top in 398 s

The worst flat hold slack, +0.004 ns at the fast corner, lies inside a
partition, where the partition's own sign-off gives +0.039 ns with its own
clock tree alone. It passes, with little to spare.

Antennas and correlation
------------------------

The stricter antenna reading of the top's GDS, which holds the partitions',
fails on five gates, as it did on route-top-7 (strict-top-5); see the
Antennas across the partition edge record. The correlation step fails as
listed in ``signoff/pending``.

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 6`` with its own output folder
was run on the release build after ``make signoff``, the partition first
(release-bars-3):

.. code-block:: text

   SIGNOFF PASS ic_regen: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ic_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check passed at both levels. As the DRC check notes, a release of
over 10,000 cells leaves out the kit's extra DRC rules; the next section
covers them in a probe. The lock has nothing to compare in this clone.

Kit's extra DRC rules
---------------------

The kit's extra rules were run as a probe on the working build's layouts,
whose final DEFs equal the release run's, each with a copy of the level's
configuration outside the repository with ``extra_rules = true`` and
``signoff run ... --only drc -j 2`` with its own output folder, beside the
release run:

.. code-block:: text

   ic_regen  PASS  drc  3 of 3 items passed, 3761 s   (drc-extra-regen-3)
   ic_top    PASS  drc  3 of 3 items passed, 4642 s   (drc-extra-top-3)

The top's run reads the partition as a black box, so the partition's own run
covers its inside. Density was not checked in either.

Result
------

Both levels give SIGNOFF PASS from a clean checkout with the table gates, and
the release bars pass. The testbench runs take less than 40 s in the sign-off
runs, so its pending row is gone. The design is not signed off: the
wire-capacitance correlation stays open after three attempts, and the stricter
antenna reading fails on five gates of the new layouts. Both stand in
``signoff/pending`` with their figures.

Not run on this build: density.
