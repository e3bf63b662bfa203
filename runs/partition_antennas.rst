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
``antenna.drc`` with that one change, 23 minutes on one core, strict-top-1). It
marks ten gates of release-1, all inside the partitions:

.. code-block:: text

   u_regen1 MY   ratio 348 hold7598 sg13g2_dlygate4sd3_1  job_data[13]
   u_regen3 R180 ratio 307 hold7559 sg13g2_dlygate4sd3_1  est_data[12]
   u_regen3 R180 ratio 292 hold7598 sg13g2_dlygate4sd3_1  job_data[13]
   u_regen3 R180 ratio 268 hold7604 sg13g2_dlygate4sd3_1  job_data[26]
   ...                    and five more from 206 to 263, against 200
   ic_regen      ratio 200.17 u_bank_arbiter.g_bank[0].data[25] sg13g2_sdfrbpq_1

Nine are the hold delay cells right behind input pins. The tenth is a scan flop
of the partition's own layout, reported once for the partition cell, and the
partition's GDS alone shows it too. The top reaches these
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
       stricter reading still marks twelve gates, eleven behind partition
       pins from 206 to 308 and the partition's own gate at 200.17, because
       the checker, like the kit's deck, takes the diode beside the pin as
       joined.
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

Diode ECO on the routed top
---------------------------

The diodes of release-1 sit beside their pins, so what the stricter reading
needs is a diode that joins the pin's own wire below Metal5.
``flow/route/antenna_joins.py`` reads the top's routed database, follows the
wire of each partition input up from the pin one layer at a time, and notes
the first layer on which a diode or a driving cell joins it. On release-1's
route:

.. code-block:: text

   antenna joins: 464 partition inputs, first diffusion on Metal2 40, Metal3 115, Metal4 232, Metal5 77
   antenna joins: 77 inputs meet a diffusion only above Metal4, longest free wire 342.9 um

In the example of ``u_regen1/job_data[13]``, the diode stands 11 um east of
the pin, and the router joined it to the pin's Metal4 drop through a 7.7 um
jog on Metal5.

``flow/route/antenna_eco.tcl`` is a stage of its own after detailed routing
(``5_3_eco.odb``). It places a new diode at each listed pin, legalizes only the
new cells, destroys the wires of the 77 nets, and routes them again through an
incremental global route and the detailed router. The first trial (eco-top-1,
on a copy of release-1's route) left 5 inputs that meet a diffusion only on
Metal5, with at most 7.6 um of wire below it, and no routing violation. It also
left one new violation for OpenROAD's checker on a neighbouring net that the
router had moved (``_01020_``, a cumulative Metal3 ratio of 214.8 against 200),
so the stage now ends with the same antenna rounds as detailed routing. In the
flow (route-top-5) one round cleared it, and the stage took 265 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - route-top-5
   * - partition inputs joined only on Metal5
     - 77
     - 5
   * - longest wire below Metal5 without a diffusion
     - 342.9 um
     - 7.6 um
   * - gates beyond 200 under the stricter reading
     - 9 behind partition pins, 1 inside the partition
     - none behind partition pins, 1 inside the partition
   * - sign-off setup and hold (ns)
     - +0.384, +0.072
     - +0.387, +0.072
   * - top wire length (um)
     - 1,791,060
     - 1,792,160

The stricter reading of route-top-5's GDS (strict-top-2, 12 minutes on six
threads) reports one gate, the partition's scan flop that it reported on
release-1:

.. code-block:: text

   antenna strict: 8 items on 2 gate shapes
     Ant.b_Metal4: 2
     gate shape at (282.67, 697.97) um, cumulative ratio 200
     gate shape at (282.41, 696.24) um, cumulative ratio 200

Its cumulative ratio is 200.17 against 200, and the coordinates are those of
the partition cell. It is an input of ``u_bank_arbiter.g_bank[0].data[25]``, and
the stricter reading of the partition's GDS alone (strict-regen-1) reports the
same two shapes, so it belongs to the partition's own routing and stands in
every copy.

Sign-off of route-top-5 passed every check but ``record`` (signoff-top-6),
because 77 diodes on nets under exceptions moved the endpoint counts from 20,406
and 2,880 to 20,410 and 2,888. The figures were renewed with ``--record``
(signoff-top-7, PASS).

Margin below the limits
-----------------------

The gate inside the partition is the D input of
``u_bank_arbiter.g_bank[0].data[25]``, on ``net1421``. OpenROAD's checker reads
its cumulative Metal4 ratio as 199.21 against 200, where the stricter reading
measures 200.17, so the flow's antenna rounds left it. Its full report
(``check_antennas -verbose``) of the partition's route, which is release-3's
route rebuilt (eco-regen-1), holds 17 gates above 95% of a limit and 36 above
90%, since a repair round ends as soon as a net is under the limit. The
checker's ``-ratio_margin`` cannot help, because it applies to partial ratios
only and the kit's metal rules are cumulative. A repair with a margin of 5, 10
or 20 on that route added no diode.

The diode ECO stage (``5_3_eco.odb``) now runs at both levels.
``flow/route/antenna_margin.py`` reads the checker's full report and lists
every gate above ``100 - ANTENNA_MARGIN`` percent of one of its limits (5 by
default), and ``flow/route/antenna_eco.tcl`` gives each of them a diode in the
next free site and routes its net again, as it does for the top's late-joined
partition inputs. At the top the stage takes both lists. The same report after
the stage gives what is left. The script fails on a report that it can't read,
and it was seen to fail on an unknown line, an empty report, a limit without a
ratio and a missing file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after (eco-regen-1)
     - Top before
     - Top after (route-top-6)
   * - gates above 95% of an antenna limit
     - 17 (worst 199.21 of 200)
     - 0
     - 2 (worst 191.85 of 200)
     - 0
   * - diodes added by the stage
     -
     - 17, and 3 in one antenna round
     -
     - 79, and 2 in one antenna round
   * - partition inputs joined only on Metal5
     -
     -
     - 77
     - 5, at most 7.6 um below it
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - stage time
     -
     - 896 s
     -
     - 331 s
   * - gates beyond 200 under the stricter reading of the level's GDS
     - 1 (200.17)
     - none (strict-regen-2)
     -
     -

Result
------

Both levels keep the ECO stage, and ``make signoff`` runs the stricter reading
on the top's GDS (``make antenna-strict-ic_top``), which holds the partition's
too. The antenna areas still go into the hand-off copies of both levels' LEFs
(``make handoff``), so that the chip's own checker sees the gates behind the
pins. Not looked into: why port diodes in the partition raised the top's routing
demand by 5%.

After the table gates (strict-top-5)
------------------------------------

The table gates of `Table gates for the bench time <bench_gating.rst>`_ moved
every cell of both levels (route-6 and route-top-7 on ee2bc23). Both levels
pass sign-off's antenna check, OpenROAD's checker leaves no gate above 95% of a
limit at either level after the ECO stages, but the stricter reading of the
top's GDS (``make antenna-strict-ic_top``) fails:

.. code-block:: text

   antenna strict: 44 items on 10 gate shapes
   antenna strict: FAIL

The ten shapes are five gates, each with two gate shapes, which the report
gives in the coordinates of the cell that holds them. The instances were found
by their position in the final databases:

.. list-table::
   :header-rows: 1

   * - Cell, position (um)
     - Gate
     - Cumulative ratio (limit 200)
   * - ``ic_regen``, 1122.81, 98.44
     - inside ``u_queue.u_macro`` (the two-port SRAM), beside its pins
       ``B_ADDR[2]``, ``B_ADDR[3]``, ``B_ADDR[6]`` and ``B_ADDR[7]``
     - 245 at Metal3 (Metal1 and Metal2 81, Metal3 164)
   * - ``ic_regen``, 1146.78, 98.44
     - inside ``u_queue.u_macro``, beside ``B_ADDR[4]`` and ``B_ADDR[5]``
     - 207 at Metal3 (206.5)
   * - ``ic_top``, 3432.62, 1132.04
     - inside ``u_align_buf.u_align0.u_macro``, beside ``A_DIN[14]`` and
       ``B_DIN[14]``
     - 206 at Metal4 (199.5 at Metal3)
   * - ``ic_top``, 2246.06, 1274.45
     - ``hold6282/A``, a hold delay cell on the partition output
       ``strm_samples[42]``
     - 263 at Metal4 (Metal4 alone 219)
   * - ``ic_top``, 2387.66, 1331.37
     - ``hold6514/A``, on the partition output ``strm_samples[100]``
     - 230 at Metal4

Two causes, both outside what the level's own checker sees:

- The SRAM gates are the macros' own address and data input gates, 50 um
  inside the macro. OpenROAD reads ``u_queue.u_macro/B_ADDR[2]`` from the kit's
  LEF figures (gate area 0.20085 um2 on Metal2) at a cumulative Metal3 ratio of
  78.25, and credits the net's diffusion on Metal3 (required ratio 13,544),
  where the stricter reading finds the gate's own metal inside the macro and a
  diffusion that joins only above Metal3.
- The two hold cells sit on partition outputs. The partition's driver joins its
  output pin through the partition's own wire, which the top's abstract does
  not show, so the top's checker takes the top's Metal4 wire alone, and the
  stricter reading adds the partition's wire below the layer where the driver
  joins.

Neither was fixed in this run. The next step is a diode target list for each:
SRAM inputs whose wire carries too much metal below the layer where a
diffusion joins it, found the way ``flow/route/antenna_joins.py`` finds
partition inputs, and top gates on partition outputs whose pin the partition's
driver reaches only above the layer on which the top joins it. A probe with
that script's wire walk on route-6 finds the first diffusion of the partition's
1,155 driven SRAM inputs on Metal2 for 407, Metal3 for 572, Metal4 for 172 and
Metal5 for 4 (``B_ADDR[2]`` and ``B_ADDR[7]`` of the queue macro on Metal3,
``B_ADDR[3]`` to ``B_ADDR[6]`` on Metal4), so the join layer alone would give
748 targets, and the list needs the metal area below the join as well. At the
top, 601 gates sit on partition outputs, and their wire reaches the partition
pin on Metal1 for 325, Metal2 for 37, Metal3 for 141, Metal4 for 77 and Metal5
for 21; both failing hold cells reach it on Metal3. The failure
stands in ``signoff/pending`` as ``antenna-strict``.
