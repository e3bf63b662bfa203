Slew repair and the top's scan order
====================================

Slew and load after routing
---------------------------

The second whole run of the partition failed only its electrical check: 11
pins over the slow corner's 2.507 ns slew limit, worst 2.797 ns on
``u_bank_arbiter.bank_enable[1]``. The top's first run had 10 slew and 10
capacitance misses. Repair at global route works on estimates with a 20% margin,
and the extracted load of these nets came out above it. The flow's own
extraction of route-2 put the same net at 2.53 ns, with four slew pins and five
fanout pins over their limits:

.. code-block:: text

   _21933_/Y                               2.51    2.53   -0.02 (VIOLATED)
   fanout6692/X                              8     11     -3 (VIOLATED)

A first fix was an electrical ECO on the routed database: extract the routed
wires with the kit's pattern rules, repair slew, capacitance and fanout on
those parasitics with a 20% margin, legalize only the new and resized cells,
clear the wires of the nets on them and route those nets again.

As a stage of its own, it read the routed wires back from the database, and
the router misplaced segments next to a wire extension at a pin: first
``DRT-1010`` (a diagonal segment on ``ring_out_data[0]``, whose stored wire has
none), and once the 332 nets with that pattern were cleared, some 360,000 false
shorts and minimum-area errors that did not fall over four iterations.

Inside the detailed routing session (route-3), one round cleared every
violation of the flow's extraction (4 slew and 5 fanout pins, 9 cells changed,
22 nets routed again) and setup rose from +0.583 ns to +0.945 ns. The router
reported no violation. Sign-off then failed route-3 on routing (7,507 Metal2,
1,705 Metal3 and 583 Metal4 minimum-area errors on nets the ECO never touched)
and on DRC (three M2.b spacing errors), and still found two slew pins at
2.748 ns, because its slow corner takes 1.12 times the rules' nominal
capacitance while the ECO had extracted at nominal.

The ECO was dropped. Repair at global route now keeps 40% of the slew and load
limits free (20% before), and the flow's own extractions (views, final
records) take the slow and fast corners at 1.12 and 0.88 times the nominal
capacitance, as sign-off does. The kit's max and min magic rule sets lie 1.117
and 0.884 times its nominal set. Route-4, routed again from the same placement
and tree with these settings, passed every electrical item at sign-off
(``runs/signoff_3.rst``), with setup at +0.948 ns and hold at +0.035 ns.

The top's scan order
--------------------

The top's first run failed ``equiv`` and ``rtl`` on three partition inputs:
``u_regen0/scan_in[0..2]`` were joined to the ends of the top's own chains by
stitching, while the RTL joins them to ``scan_in``. The top's chains now go
behind the last partition. They start on temporary ports that are joined to
``u_regen3/scan_out``, and ``scan_out`` takes over the stitcher's chain ends,
so every partition pin stays as the RTL has it. The DEF chain records start on
the partition pin and end on the port.

The first placement with this order failed at global route (``DPL-0036``): 11
repair buffers on the decoder and estimate link inputs found no row. Their
input buffers stood at the north edge above the channel, and repair laid
buffers along a Steiner corner over ``u_regen0``, where the nearest row is
about 960 um away. Legalization at global route may now move a cell up to
2.5 mm across and 1 mm up or down.

Top at global route
-------------------

With the new scan order, the top's placement of commit 1d5b53d (on route-2's
views) went through global route with no overflow, 11 repair buffers
legalized off ``u_regen0`` by the wider displacement, and estimated slack of
+0.335 ns setup (slow) and +0.050 ns hold (fast). It was stopped there. The
move of channel port buffers to the channel's mouth, tried before, left global
route with overflow after two rounds of extra iterations and was dropped.

Not checked here
----------------

The top was not routed in detail or signed off with the new scan order, so
``equiv`` and ``rtl`` stay open until its next whole run.
