Release run with the antenna margin
===================================

``make signoff`` was run once on a fresh clone of commit 5341302, with an empty
build folder and 8 threads. That commit adds the diode ECO stage to the
partition and a second list to the top's, for every gate within 5% of an
antenna limit (``flow/route/antenna_margin.py``, see the Antennas across the
partition edge record). Up to the stricter antenna reading, the run took 113 minutes on this machine,
beside a CI rehearsal and a DRC probe for part of it.

.. code-block:: text

   == signoff-regen: PASS in 965 s
   == signoff-top: PASS in 1257 s
   == scan-shift: PASS in 306 s
   == flat-timing: PASS in 164 s
   == xcheck: PASS in 3 s
   == floorplan-regen: PASS in 1 s
   == floorplan-top: PASS in 2 s
   == antenna-strict: PASS
   == rc_correlation: FAIL (listed in signoff/pending)
   == stage_margins: PASS

Layouts
-------

The partition's stages up to detailed routing equal release-3's. Its ECO stage
found the same 17 gates above 95% of an antenna limit that eco-regen-1 found
and left none. At the top the ECO stage found 77 late-joined partition inputs
and 2 gates near a limit, and left 5 inputs joined only on Metal5, with at most
7.6 um of wire below it, and no gate near a limit, as route-top-6 did. The
sign-off figures lie within the record's 2% of ``runs/signoff.csv``:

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
     - 57 s
   * - ``ic_top``
     - +0.387
     - +0.072
     - 136.2
     - 61 s

Flat timing and scan
--------------------

.. code-block:: text

   flat: mode  corner     setup    hold      setup    hold      setup    hold
   flat: func  slow      0.326   0.220      1.938   0.731      5.107   0.481
   flat: func  fast      2.637   0.038      3.152   0.170      7.061   0.196
   flat: shift slow      3.327   0.220      3.327   0.731     24.041   0.481
   flat: shift fast      6.650   0.038      6.650   0.170     25.144   0.196
   scan: ic_top: the chains hold all 33785 scan flops
   scan: PASS every chain of ic_regen and ic_top in 305 s

Antennas and correlation
------------------------

The stricter antenna reading of the top's GDS, which holds the partitions',
passes with no item, as it did on route-top-6 (strict-top-4).

The correlation step fails as listed in ``signoff/pending``.

Kit's extra DRC rules
---------------------

The kit's extra rules, which the configuration leaves out at this size, were
run as a probe on the layouts of route-top-6 and eco-regen-1, whose final DEFs
equal the release run's line for line. Each probe used a copy of the
level's configuration outside the repository with ``extra_rules = true``, and
``signoff run ... --only drc`` with its own output folder:

.. code-block:: text

   ic_top    PASS  drc  3 of 3 items passed, 1891 s   (drc-extra-top-2)
   ic_regen  PASS  drc  3 of 3 items passed, 1384 s   (drc-extra-regen-2)

The top's run reads the partition as a black box, so the partition's own run
covers its inside. Density was not checked in either.

Result
------

Both levels give SIGNOFF PASS from a clean checkout with the antenna margin in
the flow, and the gate at 200.17 inside the partition is gone. The design is
not signed off, because the wire-capacitance correlation stays open after three
attempts, and the bench time misses its 40 s (57 and 61 s here). Both stand in
``signoff/pending`` with their figures.

Not run on this build: the release bars (last passed on release-3 as
release-bars-2), and density.
