Layout 7: stale-bit mend, scan enable timing and stage margins
==============================================================

Four changes went into one new layout of both levels, built from an empty
build folder with 8 threads in the working checkout:

* The scheduler's stale bit against a ``USER`` write that meets a header
  (``rtl/top/cancel_sched.sv``, see USER write against the stale bit). The
  top's own logic went from 13,578 to 13,570 cells.
* ``scan_en`` is timed as a data input in mode ``shift``, against both clocks
  with 20 ns outside, and the flow keeps the same hold check, so its hold
  repair sees the scan enable tree. The partition's views now carry setup and
  hold arcs on ``scan_en``.
* Every incremental route opens with global route's reserves
  (``flow/route/reserve.tcl``): the diode ECO, the top's late repair and the
  antenna rounds of detailed routing, which had opened with the partition's
  reserve or none. Their stamps hash the reserves and ``CHANNEL_PAIRS``.
* Stage margins at placement, clock tree and global route from release-6's
  measured drift (see Stage margins from the release run's drift).

The runs are route-9 (partition), route-top-11 (top), signoff-regen-13,
signoff-top-14 and signoff-top-15, release-bars-5, flat-10 and scan-10.

Sign-off
--------

The partition passed at once (signoff-regen-13, ``--record``). Its first run
failed the crossing check in mode ``shift``: with ``scan_en`` free there, the
check searches the functional paths and found 7,030 crossings from the two
reset pins, which ``test_mode`` hands straight to the registers. Both levels
now list them as scheme ``other`` for mode ``shift``.

The top's first run (signoff-top-14) failed one electrical item:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold5886/X 307.4 fF (at most 300)

Hold repair had put ``hold5886`` at the driver's end of a 1,031 um wire to a
buffer, and the estimate at global route kept the net under the late repair's
40% margin. The top now has a stage on its routed layout (``5_4_drv``) that
extracts at the slow corner with 5% on every capacitance, lists the nets over a
limit (this one, at 0.32 pF), puts a buffer beside each driver and routes the
changed nets. Sign-off then passed (signoff-top-15, ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ic_regen`` release-6
     - ``ic_regen`` now
     - ``ic_top`` release-6
     - ``ic_top`` now
   * - setup (ns)
     - +0.400
     - +0.598
     - +0.629
     - +0.671
   * - hold (ns)
     - +0.105
     - +0.118
     - +0.057
     - +0.126
   * - power (mW)
     - 26.3
     - 26.4
     - 130.0
     - 130.2
   * - timed endpoints
     - 44,568
     - 51,975
     - 20,406
     - 24,620
   * - cell area (um2)
     - 889,658
     - 902,190
     - 486,989
     - 532,808

The partition timed 7,407 more endpoints, the scan enable pins of mode
``shift``. The top's cell area grew by 45,819 um2, most of it hold cells: its
clock-tree hold margin of 0.18 ns inserted 4,101 of them against 476 with
0.05 ns. ``scan_en`` itself reads at sign-off:

.. code-block:: text

   ic_regen  shift  slow  setup +13.264 ns  (7,407 endpoints)
   ic_regen  shift  fast  hold   +0.441 ns
   ic_top    shift  slow  setup  +7.401 ns  (4,200 endpoints, u_regen2/scan_en)
   ic_top    shift  fast  hold   +0.376 ns  (u_align_buf.u_align0.read_data[12] SCE)

Flat timing across the hierarchy in ``sta`` with the kit's cell Liberty
(flat-10) passes in both modes at both corners:

.. code-block:: text

   flat: mode  corner     setup    hold      setup    hold      setup    hold
   flat: func  slow      0.457   0.317      1.852   1.027      4.756   0.405
   flat: func  fast      2.748   0.084      3.087   0.349      6.952   0.131
   flat: shift slow      2.545   0.316      2.545   1.027     23.782   0.405
   flat: shift fast      6.487   0.084      6.487   0.349     25.074   0.131

The scan shift through every chain (scan-10), the four-state check, the fixed
latencies (3 cycles on both paths in all 11 bench runs), the repeater distances
(worst 187.8 um in the partition and 102.1 um at the top, none over 250 um) and
the floorplan checks (52.9% placed in the partition, channels 39.8 um) pass.
The partition's LEF and Liberty in the hand-off equal its views byte for byte.

The release bars pass at both levels with the record compared (release-bars-5,
30 and 31 checks). The stage margin check fails four of its 24 items, and the correlation check
seven of eight, as ``signoff/pending`` lists.

The partition was built once more in a separate folder after the hold repair's
buffer limit changed (a setting that its repairs never reach). Its final DEF,
netlist, LEF, Liberty and extracted records came out byte for byte equal, so
the stamps of that build stand in the working folder.

``make ci`` on a fresh clone of 5f84597 with an empty ``HOME`` passed 12 of 12
steps in 14 minutes.

Not run
-------

``make signoff`` was not run as one pass on a fresh clone for this layout. The
two sign-off runs with ``--record`` and the project's checks above were run
one by one on the working build. The kit's extra DRC rules were not run on
this layout.

The stricter antenna probe on the top's GDS (strict-top-8) marks 12 gates
against the limit of 200:

.. code-block:: text

   antenna strict: 102 items on 24 gate shapes
     gate shape at (2378.13, 896.66) um, cumulative ratio 310    inside u_regen3
     gate shape at (2197.58, 1280.41) um, cumulative ratio 302   hold9938 on strm_samples[92]
     gate shape at (2376.21, 924.88) um, cumulative ratio 241    inside u_regen3
     gate shape at (2405.49, 1304.69) um, cumulative ratio 239   inside u_regen1
     gate shape at (2140.46, 1299.10) um, cumulative ratio 236   inside u_regen0
     gate shape at (1194.23, 782.81) um, cumulative ratio 227    inside u_regen2
     ...                                                          six more from 223 to 209

Release-6's top had six hold cells on ``strm_samples`` from 234 to 331. The
gates inside the partitions sit behind partition pins whose wire on the top's
side joins them before a diode does. Sign-off's antenna check passes.
