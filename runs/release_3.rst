Release run with the top's diode ECO
====================================

``make signoff`` was run once on a fresh clone of commit 9c21bb7, with an empty
build folder and 8 threads. That commit adds the top's diode ECO after detailed
routing (``flow/route/antenna_eco.tcl``) and the stricter antenna reading of the
top's GDS to ``scripts/signoff.sh``. The whole run took 109 minutes on this
machine, of which the stricter antenna reading took 18.

.. code-block:: text

   == signoff-regen: PASS in 878 s
   == signoff-top: PASS in 1120 s
   == scan-shift: PASS in 253 s
   == flat-timing: PASS in 152 s
   == xcheck: PASS in 3 s
   == floorplan-regen: PASS in 1 s
   == floorplan-top: PASS in 2 s
   == antenna-strict: FAIL in 1050 s
   == rc_correlation: FAIL in 0 s
   == stage_margins: PASS in 2 s
   signoff: failed steps: antenna-strict rc_correlation
   signoff: 8 passed, 2 failed

Both failed steps stand in ``signoff/pending``. The clone's commit predates the
``antenna-strict`` row, so the script named only the correlation row as listed.

Layouts
-------

The partition's stage records equal release-1's, and so does the top's up to
its late repair. The ECO stage found the same 77 partition inputs joined to a
diffusion only on Metal5 and left the same 5, with at most 7.6 um of wire below
Metal5, as route-top-5 did. Its extracted figures are +0.372 ns setup and
+0.046 ns hold. The sign-off figures equal the rows of ``runs/signoff.csv``
that signoff-top-7 wrote, so both ``record`` checks pass:

.. code-block:: text

   SIGNOFF PASS ic_regen: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ic_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Bench runs
   * - ``ic_regen``
     - +1.070
     - +0.073
     - 28.1
     - 48 s
   * - ``ic_top``
     - +0.387
     - +0.072
     - 136.1
     - 62 s

Flat timing and scan
--------------------

.. code-block:: text

   flat: mode  corner     setup    hold      setup    hold      setup    hold
   flat: func  slow      0.333   0.219      1.949   0.731      5.107   0.483
   flat: func  fast      2.638   0.038      3.154   0.170      7.061   0.197
   flat: shift slow      3.329   0.219      3.329   0.731     24.043   0.484
   flat: shift fast      6.651   0.038      6.651   0.170     25.145   0.197
   scan: ic_top: the chains hold all 33785 scan flops
   scan: PASS every chain of ic_regen and ic_top in 253 s

Antennas and correlation
------------------------

The stricter antenna reading of the top's GDS reports the one gate inside the
partition that strict-regen-1 showed, at a cumulative ratio of 200.17, and no
gate behind a partition pin:

.. code-block:: text

   antenna strict: 8 items on 2 gate shapes
     gate shape at (282.67, 697.97) um, cumulative ratio 200
   antenna strict: FAIL

The correlation figures are release-1's for the partition. At the top, 29.9% of
nets lie within 10% at placement and 40.0% at global route, and the worst
setup differs by +0.590 ns at placement and +0.159 ns at global route.

Result
------

Both levels give SIGNOFF PASS from a clean checkout with the diode ECO in the
flow. The design is not signed off, because the wire-capacitance correlation
stays open after three attempts, and the stricter antenna reading fails on one
gate of the partition's own routing. Both stand in ``signoff/pending`` with
their figures, as does the bench time (48 and 62 s here against 40 s).

Not run in this run: the kit's extra DRC rules and density rules, which the
configuration and the sign-off command leave out at this size, and the release
bars, which were run separately below. The kit's extra rules were last run on
release-1's layouts, and the top's layout has changed since by the ECO's 77
diodes and rerouted nets.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` was then run on the same build
folder (release-bars-2), each with its own output folder, from the checkout of
the session, where the lock is present:

.. code-block:: text

   SIGNOFF PASS ic_regen: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ic_top: 31 passed; not applicable: frozen, rebuilt, faults

Both pass the release bars, with the lock compared. The command leaves the
kit's extra DRC rules out of a release of over 10,000 cells, and says so in its
notes.
