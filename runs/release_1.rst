Release run from a clean checkout
=================================

``make signoff`` was run once on a fresh clone of commit 6582b6b, with an empty
build folder and 8 threads. It synthesized, placed and routed both levels, and
ran ``signoff`` on both and the project's own checks of ``scripts/signoff.sh``
at that commit. The whole run took 98 minutes on this machine: 31 for the
partition's layout, 22 for the top's, 16 and 24 for the two sign-off runs, and
7 for the project's checks.

.. code-block:: text

   == signoff-regen: PASS in 956 s
   == signoff-top: PASS in 1446 s
   == scan-shift: PASS in 292 s
   == flat-timing: PASS in 136 s
   == xcheck: PASS in 3 s
   == floorplan-regen: PASS in 1 s
   == floorplan-top: PASS in 2 s
   signoff: failed steps: none
   signoff: 7 passed, 0 failed

Layouts
-------

Every stage record of both levels equals that of the kept build folder's
route-5 and route-top-4, which repeats the flow at a fixed thread count. The
partition reads +0.597 ns setup and +0.039 ns hold at global route and +1.033
and +0.038 ns extracted. The top reads +0.531 and +0.096 ns after its late
repair and +0.377 and +0.038 ns extracted. The sign-off figures equal the rows
of ``runs/signoff.csv`` that signoff-regen-5 and signoff-top-4 wrote, so both
``record`` checks pass:

.. code-block:: text

   SIGNOFF PASS ic_regen: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ic_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Mutants
     - Bench runs
   * - ``ic_regen``
     - +1.070
     - +0.073
     - 28.1
     - 26 of 30, 19 of 20 in control
     - 54 s
   * - ``ic_top``
     - +0.384
     - +0.072
     - 136.1
     - 28 of 30, 19 of 20 in control
     - 68 s

The clone had no lock folder beside it, so ``lock`` was not applicable there.
The lock was compared in the checkout of the session, where it passes.

Flat timing and scan
--------------------

.. code-block:: text

   flat: mode  corner     setup    hold      setup    hold      setup    hold
   flat: func  slow      0.326   0.219      1.948   0.731      5.106   0.479
   flat: func  fast      2.638   0.038      3.158   0.172      7.051   0.194
   flat: shift slow      3.324   0.219      3.331   0.731     24.044   0.479
   flat: shift fast      6.652   0.038      6.652   0.172     25.146   0.194
   scan: ic_top: the chains hold all 33785 scan flops
   scan: PASS every chain of ic_regen and ic_top in 291 s

Checks added after the commit
-----------------------------

``make signoff`` now also runs ``scripts/rc_correlation.py`` and
``scripts/stage_margins.py`` and builds the hand-off set. They were added after
6582b6b, so they were run by hand on this run's build folder, whose inputs they
do not change:

.. code-block:: text

   rc_correlation: FAIL, 7 of 8 checks failed
   stage_margins: PASS, 12 checks
   handoff: 22 files in build/handoff

The capacitance half of the correlation ask fails at both stages of both
levels, and the worst-setup half passes only at the top's global route. The
figures and the fit of the best per-layer table are in the Correlation record.
The stage margins hold: no endpoint that met its stage's margin fails at the
end, at either level, with the top judged at its own 0.30 ns setup and 0.12 ns
hold margins at global route.

Result
------

Both levels give SIGNOFF PASS from a clean checkout, and the scan, flat timing,
four-state and floorplan checks pass on the same run. The design is not signed
off, because the wire-capacitance correlation of the estimates stays open after
three attempts; it stands in ``signoff/pending`` with its figures, as does the
bench time (54 and 68 s here against 40 s).

Not run in this run: the kit's extra DRC rules and density rules, which the
configuration and the sign-off command leave out at this size, and the release
bars (``signoff run --release``), which were run separately below.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` was then run on the same build
folder, each with its own output folder, from the checkout of the session,
where the lock is present:

.. code-block:: text

   SIGNOFF PASS ic_regen: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ic_top: 31 passed; not applicable: frozen, rebuilt, faults

Both pass the release bars, with the lock compared and the same figures.
The command leaves the kit's extra DRC rules out of a release of over 10,000
cells, and says so in its notes.

Probes outside sign-off
-----------------------

Three checks that sign-off leaves out were run on release-1's layouts:

.. list-table::
   :header-rows: 1

   * - Probe
     - How
     - Result
   * - the kit's extra DRC rules, partition
     - ``signoff run --only drc`` with a temporary copy of
       ``signoff/ic_regen.toml`` that sets ``extra_rules = true``
     - PASS, 3 of 3 items, 1,754 s
   * - the kit's extra DRC rules, top
     - the same with ``signoff/ic_top.toml``, the partitions black boxes
     - PASS, 3 of 3 items, 1,947 s
   * - a stricter reading of the kit's antenna deck, top with partitions
     - KLayout on the top's GDS
     - ten gates over the ratio of 200, nine behind partition pins and one
       inside the partition, see the Antennas across the partition edge record

Density was not checked, since the block carries no fill.
