Antennas across the partition edge
==================================

Cause
-----

Sign-off's antenna check passed at the top on release-1 with this note, and
the kit's antenna deck passes the same layout:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 92 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of ic_regen

The kit's deck credits a net with a diffusion that joins it at any layer. A
stricter reading of the same deck, which credits a diffusion only at the layers
that already join it to the gate, was run on the top's GDS (KLayout, the kit's
``antenna.drc`` with that one change, 23 minutes on one core). It marks ten
gates of release-1, all inside the partitions:

.. code-block:: text

   u_regen1 MY   ratio 348 hold7598 sg13g2_dlygate4sd3_1  job_data[13]
   u_regen3 R180 ratio 307 hold7559 sg13g2_dlygate4sd3_1  est_data[12]
   u_regen3 R180 ratio 292 hold7598 sg13g2_dlygate4sd3_1  job_data[13]
   u_regen3 R180 ratio 268 hold7604 sg13g2_dlygate4sd3_1  job_data[26]
   ...                    and six more from 200 to 263, against 200

Each is the hold delay cell right behind an input pin. The top reaches these
pins from the spine on Metal5 (425 to 750 um of it) and comes down to Metal4
for the last 100 to 170 um. The diode that the top's global routing puts beside
each partition input joins the net through the Metal5 trunk, and so does the
driving flop. While Metal4 is etched, the delay cell's gate (0.109 um2) is
joined to about 20 um2 of metal with no diffusion. OpenROAD's checker at the
top misses them as well, because the partition's abstract gives no gate area.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - The partition's abstract carries each pin's gate, diffusion and metal
       areas from the routed partition (``flow/views/lef_antenna.py``), and the
       top is rebuilt on it in a copy of release-1's build folder
     - OpenROAD's checker reads three of the nets as faults and the top's
       repair clears them. The top passes sign-off (setup +0.406 ns, hold
       +0.072 ns), and the antenna check covers the partition's inputs. The
       stricter reading still marks twelve gates of the same kind, from 206 to
       308, because the checker, like the kit's deck, takes the diode beside
       the pin as joined.
   * - As above, with a diode beside each gate on an input port's net at both
       levels (release-2, first pass, from a clean clone)
     - The partition placed 114 such diodes and reads +0.998 ns setup and
       +0.029 ns hold extracted. The top placed 155 beside its input buffers,
       in its dense pin fields, and global routing stopped with 88 overflows
       (GRT-0116).
   * - As above, with the port diodes in the partition alone (release-2,
       continued in the same build folder)
     - The top's global route on the new partition abstract took 187 s against
       99 s, with a demand of 260,240 against 247,990, and the incremental
       route after repair was still in maze routing after 40 minutes. The run
       was stopped there.

Result
------

The flow is left as it was at release-1, which passed every check of the
sign-off command. The antenna areas go into the hand-off copies of both
levels' LEFs only (``make handoff``), so that the chip's own checker sees the
gates behind the pins. The ten gates stay a listed weakness, with their ratios
of 200 to 348 under the stricter reading, on a layout that the kit's deck and
sign-off pass. Not looked into: why the changed partition abstract raised the
top's routing demand by 5%. The next step is either the partition's port
diodes with that cause found, or an ECO on the routed top that joins the diode
beside each marked pin to the pin's own Metal4 wire.
