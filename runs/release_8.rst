Layout 8: diodes at every hidden gate
=====================================

The stricter antenna reading of layout 7's GDS, with the gates and metal
inside the SRAMs and partitions, marks gates over the limit of 200 at both
levels:

.. code-block:: text

   ic_regen  u_soft1.u_macro/A_ADDR[4]   net8519              228 at Metal3
   ic_regen  u_queue.u_macro/B_ADDR[4]   net8032              224 at Metal3
   ic_top    u_regen3/job_data[55]       net9826              316 at Metal4
   ic_top    hold9938/A                  strm_samples[92]     305 at Metal3
   ic_top    u_regen3/est_data[12]       net9816              245 at Metal4
   ic_top    u_regen1/job_data[19]       job_data[83]         243 at Metal4
   ic_top    u_regen0/job_data[36]       job_data[36]         238 at Metal4
   ic_top    u_regen3/job_data[45]       net9827              222 at Metal4

Neither level's own antenna check sees these gates. An SRAM's input gate lies
inside the macro, behind wire of its own that takes up to 41% of the limit. A
partition's gates lie behind its pins, and a partition output's driver joins
the pin only through the partition's own wire.

Causes in layout 7's flow
-------------------------

* Global route put a diode beside each partition input and beside each top
  gate that a partition drives, but only once, before repair. Repair then
  split nets, so a pin could end up on a new net with no diode
  (``u_regen3/job_data[55]`` on ``net9826``, a net that repair made). Hold
  repair also added cells on partition outputs after that point
  (``hold9938`` on ``strm_samples[92]``).
* SRAM inputs had no diode of their own. OpenROAD's repair reads the SRAM's
  wire from the kit's LEF figures, which count less than the stricter reading
  finds.
* A diode beside a pin still protects the gate only from the layer on which
  the router joins it to the pin's wire. The router may join it on Metal5.

Changes
-------

* ``flow/route/pin_diodes.tcl`` puts a ``sg13g2_antennanp`` beside each input
  of an SRAM or a partition and beside each gate that a partition output
  drives. Each diode carries the name of its pin in the property
  ``protects``. Global route runs it before routing and again after each
  round of repair, and each run adds a diode only to a pin whose net holds
  none within 10 um and none put there for it. The top's late repair and its
  slew and load stage run it too.
* ``flow/route/pin_joins.py`` follows each such pin's routed wire up from the
  pin one layer at a time. It finds the first layer on which a diode or a
  driver joins the pin, and estimates the cumulative ratio below that layer:
  the level's own metal, the SRAM's ratio from its LEF, and a partition's
  metal from the pin's layer up. The diode ECO (``5_3_eco.odb``) takes each pin
  whose estimate is over 60% of the limit, with the gates within 5% of a limit
  in OpenROAD's checker, as before. The walk is run again after the stage and
  reports what is left. It stopped with exit code 1 on three bad inputs: a
  database without wires (1,160 pins could not be judged), a missing LEF file,
  and a top without the partition's LEF.
* ``make signoff`` now runs the stricter reading on both levels' GDS
  (``make antenna-strict-LEVEL``). It fails on any gate at or over 200.

Partition (route-10)
--------------------

Global route placed 1,153 diodes before routing and 2 more after the first
round of repair, one for each of the 1,155 driven SRAM inputs. It then routed
with no overflow. Detailed routing took 1,819 s and its antenna round another
1,025 s. Before the ECO, the walk found the first diffusion of the SRAM inputs
on Metal2 for 361 pins, Metal3 for 514, Metal4 for 258 and Metal5 for 22, with a
worst estimate of 138.2. The ECO took 28 pins from OpenROAD's margin list and 7
from the walk. After it, the walk's worst estimate was 140.3, with 3 pins over
120. No gate was above 95% of a limit in OpenROAD's checker, and the router
left no markers.

.. code-block:: text

   antenna strict: 0 items on 0 gate shapes
   antenna strict: PASS

That is the stricter reading of the partition's GDS (strict-regen-4). Sign-off
passed with ``--record`` (signoff-regen-14): setup +0.461 ns, hold +0.108 ns,
26.39 mW and 908,006 um2 of cells. Layout 7 had +0.598 ns, +0.118 ns, 26.35 mW
and 902,190 um2. The SRAM inputs' diodes load the SRAM address and data nets,
and the extracted worst setup of the flow's record fell from +0.457 ns to
+0.321 ns.

Top: global route
-----------------

The top's first global route on route-10's views (route-top-12) failed with an
overflow of 269 (GRT-0116). The overflow lay beside the mouth of the north
channel, where the link port nets ran out over ``u_regen0``. The same database
without the new diodes overflowed by 258, so the diodes were not the cause.
Metal3's resource read 17,276,994 against 310,935 for the same database
without the region adjustment that ``flow/route/reserve.tcl`` put on Metal2
and Metal3 over each channel, and the gcells beside the mouth had no capacity.
Without that region adjustment, the route had no overflow, with or without the
diodes and with the layer reserves unchanged. The region adjustment is gone;
``CHANNEL_PAIRS`` stays for the floorplan check. Two other trials on the same
database did not help: hold cells of the link ports moved behind their port
buffers (106), and Metal2 and Metal3 set to 0.0 in the channel region (83).

The partition has no channel pairs, so the removed adjustment never applied to
it. A rebuild of the partition from a fresh clone of 9022e6d, which has the
change (verify-regen-1), gave a final DEF, netlist, LEF and Liberty at all
three corners equal byte for byte to route-10's. Its GDS is the same size and
differs in 2,418 bytes within the first 2 MB, where the GDS records carry
their dates; the differing bytes were not read one by one. The partition's
global route database in the working folder was also run again by mistake with
the new reserve file, and it came out equal to verify-regen-1's.

Top: diodes and the walk (route-top-12)
---------------------------------------

Global route placed 1,357 diodes before routing, 39 more after the first round
of repair for pins that repair had moved onto new nets, and 2 after the hold
round. The late repair added none. Detailed routing left no markers. Before the
ECO, the walk found:

.. code-block:: text

   pin joins: 620 sram inputs, first diffusion on Metal2 341, Metal3 259, Metal4 11, Metal5 9; worst estimate 126.3
   pin joins: 464 partition inputs, first diffusion on Metal2 26, Metal3 144, Metal4 188, Metal5 98, no gate 8; worst estimate 320.4
   pin joins: 276 partition loads, first diffusion on Metal2 54, Metal3 206, Metal4 14, Metal5 2; worst estimate 89.8
   pin joins: 68 pins estimated above 120 with own metal below the join

The ECO took 70 pins, 68 from the walk and 3 from OpenROAD's margin list, one
of them on both lists. Afterwards 26 pins were still over 120, with a worst
estimate of 294.1, and 71 partition inputs met a diffusion only on Metal5.
Sign-off passed (signoff-top-16, ``--record``): setup +0.402 ns, hold
+0.153 ns, 130.07 mW. The stricter reading (strict-top-9) marked three gates,
each as two gate shapes:

.. code-block:: text

   antenna strict: 24 items on 6 gate shapes
     gate shape at (2415.57, 932.43) um, cumulative ratio 221
     gate shape at (2378.13, 896.66) um, cumulative ratio 207
     gate shape at (2388.69, 915.35) um, cumulative ratio 204

Their positions in route-10's database fall on hold delay cells right behind
``u_regen3``'s inputs: ``job_data[26]`` or ``job_data[19]`` (221, the two cells
lie 3 um apart), ``job_data[55]`` (207) and ``job_data[45]`` (204). The walk
had found the first three of those four joined only on Metal5 after the ECO,
with estimates of 123.7, 235.1 and 203.2. ``job_data[19]`` was joined on Metal4,
with an estimate of 150.6. Layout 7 had six faults at the top, from 222 to 316.

The walk counts the partition's metal only from the pin's layer up. That is
why it can read below the stricter reading for a gate whose partition wire
below the pin's layer is long, as ``job_data[26]`` shows. It is a target list
for the ECO and not a check of the limit.

Top: second ECO round (route-top-13)
------------------------------------

The top's slew and load stage (``5_4_drv.odb``) now ends with a second round of
the diode ECO, for the pins that the walk still finds over 60% of the limit.
``flow/route/antenna_eco.tcl`` names each new diode with the next free
``pin_diode_`` number, so a later round can run on an earlier round's
database. The first round ran again on the same inputs because the ECO script
changed, and its walk gave the same figures. The second round took the 26
pins, routed them in 583 s with no markers and no antenna faults in OpenROAD's
checker, and left 14 over 120:

.. code-block:: text

   pin joins: 464 partition inputs, first diffusion on Metal2 34, Metal3 157, Metal4 199, Metal5 66, no gate 8; worst estimate 297.9
   pin joins: 14 pins estimated above 120 with own metal below the join
     u_regen3/job_data[17] (net9828, partition input): joined on Metal5, 5.54 um2 below, estimate 297.9
     u_regen3/job_data[19] (job_data\[211\], partition input): joined on Metal5, 11.40 um2 below, estimate 209.5
     u_regen3/job_data[57] (job_data\[249\], partition input): joined on Metal4, 7.68 um2 below, estimate 202.4

The stricter reading of route-top-13's GDS (strict-top-10, 8 threads) marks
no gate:

.. code-block:: text

   antenna strict: 0 items on 0 gate shapes
   antenna strict: PASS

With strict-regen-4, both levels of layout 8 pass the stricter reading. The
walk still estimates ``u_regen3/job_data[17]`` at 297.9, where the stricter
reading finds no fault, since the walk counts the partition's metal on the
pin's layer whole and credits no diode inside the partition.

Sign-off of route-top-13 passed with ``--record`` (signoff-top-17): setup
+0.401 ns, hold +0.157 ns, 130.07 mW, 537,090 um2 of cells and 24,627 timed
endpoints. Layout 7's top had +0.671 ns, +0.126 ns, 130.2 mW and 532,808 um2.
The flow's extracted worst setup fell from +0.681 ns to +0.203 ns; the
diodes on the alignment SRAMs' inputs and the partitions' pins load those
nets. The worst static IR drop is 0.213% on ``VDD`` and 0.188% on ``VSS``. The
bench took 51.5 s of simulation in this run and 51.4 s in the partition's,
against 23.8 s and 27.8 s in layout 7's. Both runs shared the cores with
routing and antenna runs, so these times don't measure the bench alone.

Repeater distances on layout 8 (``scripts/repeater_distance.py`` on both final
databases) pass: worst detour 159.6 um in the partition and 159.1 um at the
top, none over 250 um. The scan shift, flat timing, the release bars and the
kit's extra DRC rules were not run on layout 8. ``make ci`` on a fresh clone of
181a138 with an empty ``HOME`` passed 12 of 12 steps in about 17 minutes, the
four-state check among them.
