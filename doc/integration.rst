Integration
===========

The canceller is delivered as one hardened block, ``ic_top``, for one carrier.
It contains the cancel scheduler, the top datapath, two alignment SRAMs and
four placed copies of the hardened regenerator ``ic_regen``. You instantiate
``ic_top`` once for each carrier. Its ports, formats, registers and reset
behaviour are defined in the Interface document, and its structure and
floorplan in the Specification.

Delivered views
---------------

The Makefile builds every view from a clean checkout with the installed tools,
and ``make handoff`` collects them in ``build/handoff`` with their SHA-256 sums.
The SDC of each mode is written out in plain commands from the routed block.
Each signal pin of both LEFs carries the gate, diffusion and metal areas of its
net inside the level, so that the antenna check of the level above sees the
gates behind the pin. The README gives the targets and the sign-off state of
the views.

.. list-table::
   :header-rows: 1

   * - View
     - Format
     - ``ic_top``
     - ``ic_regen``
   * - layout
     - GDS
     - yes, with the partitions and SRAMs
     - yes
   * - abstract
     - LEF, with pin antenna areas
     - yes
     - yes
   * - timing model
     - Liberty, one per corner
     - yes
     - yes
   * - gate netlist
     - Verilog
     - yes
     - yes
   * - parasitics
     - SPEF, one per corner
     - yes
     - yes
   * - constraints
     - SDC, one per mode (``func``, ``shift``)
     - yes
     - yes

You need only the ``ic_top`` views to place and time the block. The
``ic_regen`` views are for a flat timing run or an ECO inside the block. For a
flat run, read each level's netlist and link the top, then read each level's
SPEF, a partition's with the instance path (``u_regen0`` to ``u_regen3``).

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum RC
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal

Note that the kit has no SRAM view at -40 C, so the fast corner pairs the
cells' -40 C view with the SRAMs' -55 C view.

Outline and pins
----------------

``ic_top`` has no parameters. The number of user-finger slots in each
partition is fixed at synthesis, and you can read it from ``SLOT_COUNT`` at
hops 1 to 4. The die is 4,486.56 x 2,241.54 um (run release-6), a 2:1
rectangle, and the LEF gives the exact pin shapes. The positions below are pin
centres, with the die's lower left corner at 0, 0.

.. list-table:: Top pins by edge (release-6)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west
     - ``ant_valid``, ``ant_a0_i``, ``ant_a0_q``, ``ant_a1_i``, ``ant_a1_q``
     - 41
     - Metal3, Metal5
     - y 1,104.2 to 1,137.8
   * - east
     - ``res_valid``, ``res_a0_i``, ``res_a0_q``, ``res_a1_i``, ``res_a1_q``
     - 41
     - Metal3, Metal5
     - y 1,104.2 to 1,137.8
   * - north, over the channel between the partitions
     - ``dec_valid``, ``dec_data``, ``dec_ready``, ``est_valid``,
       ``est_data``, ``est_ready``
     - 100
     - Metal2, Metal4
     - x 2,231.5 to 2,255.0
   * - south, under the same channel
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - 30
     - Metal2, Metal4
     - x 2,229.6 to 2,257.4
   * - across the core
     - ``VDD``, ``VSS``
     - 29 and 30 stripes
     - TopMetal2
     - see Power

The four partition copies fill the corners, and their pin fields meet at the
die centre. A plain channel of 39.8 um separates the two copies of each row,
and a spine of 328.9 um between the rows holds the top's own logic, with the
two alignment SRAMs (R0) at its east end.

.. list-table:: Partition copies (release-6)
   :header-rows: 1

   * - Instance
     - Orientation
     - Corner
     - Lower left (um)
     - Pin field
   * - ``u_regen0``
     - R0
     - north-west
     - 10.08, 1,285.20
     - south edge, east end
   * - ``u_regen1``
     - MY
     - north-east
     - 2,263.20, 1,285.20
     - south edge, west end
   * - ``u_regen2``
     - MX
     - south-west
     - 10.08, 11.34
     - north edge, east end
   * - ``u_regen3``
     - R180
     - south-east
     - 2,263.20, 11.34
     - north edge, west end

The partition's die is 2,213.28 x 945.00 um (run release-6). Its 196 signal
pins lie in the 200 um pin field at the east end of the south edge,
alternately on Metal2 and Metal4, with centres from x 2,006.4 to 2,193.6 um.
Its supply pins are vertical TopMetal1 stripes. Soft banks 0 and 1 sit on the
north edge (R0) and soft bank 2 and the regeneration queue on the south edge
(MX).

Port timing
-----------

The input and output delays that the block was closed against are in its
``func`` and ``shift`` SDC. Each delay counts from the mean arrival of its clock
at the block's registers, and the ``-min`` delay of every data port is 0.0 ns.
Drive the ports from a register close to the pins, as these budgets assume.

.. list-table:: Top port budgets, mode ``func``
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Delay outside the block (ns)
   * - ``ant_``
     - in
     - ``core_clk``, 8.680 ns
     - 3.9
   * - ``res_``
     - out
     - ``core_clk``
     - 3.5
   * - ``dec_valid``, ``dec_data``
     - in
     - ``core_clk``
     - 4.3
   * - ``dec_ready``
     - out
     - ``core_clk``
     - 4.3
   * - ``est_valid``, ``est_data``
     - in
     - ``core_clk``
     - 3.9
   * - ``est_ready``
     - out
     - ``core_clk``
     - 3.9
   * - ``ring_in_``, ``ring_out_``
     - in, out
     - ``ring_clk``, 34.722 ns
     - 13.9
   * - ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]``
     - in, out
     - ``core_clk``
     - 4.34, half the period
   * - ``scan_in[2]``, ``scan_out[2]``
     - in, out
     - ``ring_clk``
     - 17.36, half the period
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - none, asynchronous
     - ``set_max_delay`` of 8.680 ns to the synchronizers, no hold check
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - held at 0 by case analysis

In mode ``shift`` both clocks run at 25 MHz (40 ns) and ``test_mode`` is held
at 1. ``scan_en`` is timed as a data input there, on ``core_clk`` and
``ring_clk`` at once, and it takes half of the 40 ns period (20 ns) outside,
as the scan ports do. Its ``-min`` delay is 0.0 ns, so the tester must change
it no earlier than the shift clock edge that it follows and settle it 20 ns
before the next. The other ports keep the delays above.

Every partition port is registered on both sides, and the partition's
constraints give each side half the period, because the top's side carries up
to about 1 mm of wire from the spine centre to the farthest pin of a pin
field. You need these figures only for a flat run or an ECO inside the block.

.. list-table:: Partition port budgets, mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the partition (ns)
   * - ``job_valid``, ``job_data``, ``est_valid``, ``est_data``,
       ``chip_start``, ``frame_start`` (in), ``job_afull``, ``strm_`` (out)
     - ``core_clk``
     - 4.34
   * - ``ring_in_`` (in), ``ring_out_`` (out)
     - ``ring_clk``
     - 17.36
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` for bits 0 and 1, ``ring_clk`` for bit 2
     - half the period, 20 ns in ``shift``
   * - ``core_rst_n``, ``ring_rst_n``
     - none, asynchronous
     - ``set_max_delay`` of 8.680 ns, no hold check

Clocks and resets
-----------------

``core_clk`` is 115.2 MHz, 30 times the chip rate, and ``ring_clk`` is
28.8 MHz. The two are asynchronous, and you may source them from unrelated
clocks. In scan shift both run at 25 MHz. The block's clock trees are built,
and its Liberty includes their insertion delay.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each level. Count the rising edges of the reset's
clock from the first one at which the pin is sampled high as edge 1. The reset
has ended at edge 3: a beat on ``ant_valid`` or a byte on ``ring_in_valid``
sampled at edge 3 or later is taken, and one sampled earlier is ignored.
``dec_ready`` and ``est_ready`` rise after edge 3, so the first word on those
links is sampled at edge 4.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (138.9 ns), so that the ring side samples it
       on at least three ring edges
     - every core register at every level, ``START_COUNT`` included. The
       soft buffer and queue contents stay.
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles (104.2 ns)
     - the ring nodes and any request in flight. Core registers keep their
       values.

Follow these rules, which are given in full in the Interface document, section
Resets:

* Hold each reset for at least its minimum length.
* Keep ``ant_valid`` low and send no ring byte until the reset of that domain
  has ended.
* After a core reset, restart the antenna stream at a frame boundary. The first
  beat after the reset is chip 0 of frame 0, unless you have written the same
  ``START_COUNT`` to the top and to every partition before it, in which case
  the stream restarts at that chip and frame.
* After a core reset, the decoder drops the rest of any message that the reset
  interrupted and starts again with a header.

Either reset may be applied alone. The other domain keeps working, and a ring
access to a node whose core domain is in reset is refused (status 2).

Register ring
-------------

The host talks to the block through the ring ports on ``ring_clk``. The top's
node is hop 0 and the partitions P0 to P3 are hops 1 to 4. A host must keep
these rules:

* Send one packet at a time, and wait until it has come back at
  ``ring_out_`` before you send the next.
* Retry a packet that comes back with status 2 (refused). The target was in a
  core reset or still busy, and nothing was changed.
* After a ring reset, send again the packet that was on the ring. It was lost.
* A read or write that comes back with status 0 was taken by no node, because
  its hop count was above 4.

To bring up a user, write its ``USER`` entry at the top and its ``CODE``,
``OFFSET`` and ``GAIN`` in the owning partition while no enabled slot names it,
then write the ``SLOT`` entries of its fingers. A slot change takes effect at
the user's next frame boundary. Write ``ALIGN_DELAY`` and ``THRESHOLD`` before
traffic starts. The register map is in the Interface document, sections Top
registers and Partition registers.

Decoder and estimate links
--------------------------

Both links are valid/ready, and ``valid`` must not depend on ``ready``. The
decoder link accepts at most one word a cycle for the four partitions together,
and a partition combines one soft word every two cycles. A burst to one busy
partition can therefore hold the link for other users while it drains.

The decoder sends one message for each user and HARQ process of a TTI, with the
payload word count that matches its spreading factor. A job must reach the
block while its user is in the frame before the one it is regenerated in, and
before user chip 38,000. A passed job always finds room in its user's queue
region from user chip 16,640 on (the worst case is an SF 64 job behind a
running SF 64 job). One that arrives earlier may be discarded and counted in
``CNT_QUEUE_FULL``. The rules are in the Interface document, sections Decoder
link, Scheduling and Partition job handling.

Send an estimate word in the 30 cycles up to and including the antenna beat
that starts the chip from which it should apply (Interface document, section
Channel estimates).

Power
-----

The block has one supply net and one ground net. Its supply pins are
horizontal TopMetal2 stripes, 2.2 um wide, that run the width of the core and
end 10.08 um inside the west and east edges. Each net has a stripe every
75.6 um (29 for ``VDD`` and 30 for ``VSS`` in release-6). The LEF obstructs
TopMetal2 everywhere else, so join your grid to the stripes at their ends.
Inside the block, TopMetal2 feeds the top's TopMetal1 stripes and the
partitions' TopMetal1 supply pins. The grid reaches the cells' Metal1 rails
from TopMetal1, and the SRAMs' Metal4 supply pins through Metal5 straps.

The specification's 3% static IR drop of each rail is spent inside the block,
1.5% in the partitions and 1.5% in the top, because the drops of the two levels
add. Each level's drop is measured by the sign-off command's ``ir`` check with
ideal supplies at its own supply pins (TopMetal1 for the partition, TopMetal2
for the top). The two drops add, so their sum is the block's figure against
the 3%. Your grid must therefore hold the TopMetal2 pins at the supply within a
budget of its own.

.. list-table:: Worst static IR drop of each rail (layout 8)
   :header-rows: 1

   * - Rail
     - ``ic_regen``
     - ``ic_top``
     - Sum
     - Limit
   * - ``VDD``
     - 0.076% (0.907 mV)
     - 0.213% (2.55 mV)
     - 0.288% (3.46 mV)
     - 1.5% a level, 3% in all
   * - ``VSS``
     - 0.078% (0.931 mV)
     - 0.188% (2.25 mV)
     - 0.266% (3.18 mV)
     - 1.5% a level, 3% in all

In release-6 the top's worst cells were clock buffers in the spine and the
partition's lay in its logic band, so the two worst drops were not at one
place.

Layers
------

No layer is left free above the block. Both levels route signals on Metal2 to
Metal5 and use Metal1 only for pin access and the cells' supply rails. The
partition's grid adds Metal5 straps over the SRAMs and TopMetal1 stripes, and
the top adds TopMetal2. The top's LEF obstructs every layer from Metal1 to
TopMetal2 over the whole die, so you cannot route signals across the block.
Plan your channels around it.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``ic_regen``
     - ``ic_top``
   * - Metal1
     - pin access, supply rails
     - pin access, supply rails
   * - Metal2 to Metal4
     - signals
     - signals
   * - Metal5
     - signals, supply straps over the SRAMs
     - signals, supply straps over the SRAMs
   * - TopMetal1
     - supply stripes and pins
     - supply stripes
   * - TopMetal2
     - not used
     - supply stripes and pins

Fill, density and DRC
---------------------

The rows are filled with the kit's plain filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``), without decap cells, which break rule M1.b. The GDS of each
level is streamed from the routed DEF with the layouts of the kit's cells and
SRAMs and, at the top, the partition's GDS, and nothing is added to it. It
carries no metal or Activ fill, and the kit's density rules have not been run
on either level. Fill the block with the rest of the chip and check density
there.

The sign-off command leaves the kit's extra DRC rules out for designs of over
10,000 cells. They were run in separate probes, with the same command and those
rules turned on, and found nothing: on the partition delivered here
(drc-extra-regen-4) and on the top of route-top-9 (drc-extra-top-4), which
differs from the delivered top only by three clock buffers of the late repair
and their wires.

Known weaknesses
----------------

Antenna protection of hidden gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check passes at both levels of the layout delivered here
(layout 8). At the top it counts the gates behind the partition's inputs from
the antenna areas in the partition's LEF. The kit's antenna deck credits a net
with a diode that joins it on any layer. A stricter reading of the same deck
credits a diode or a driver only on the layers already joined to the gate, as
the wafer sees the net while each metal is etched. It reads the metal and
gates inside the SRAMs and the partition copies too, which neither level's own
check sees. ``make signoff`` runs it on each level's GDS
(``make antenna-strict-LEVEL``, 20 to 30 minutes at the top, partitions
included). It fails on any gate at or over 200.

On layout 8 it marks no gate at either level (strict-regen-4, strict-top-10).

Gates of three kinds lie where a level's own check sees only part of their
metal:

* an SRAM's input gates, inside the macro behind wire of its own that takes up
  to 41% of the limit;
* the gates inside a partition behind its inputs;
* the top's gates on a partition output, whose driver joins the pin only
  through the partition's own wire.

Global route puts a diode beside each such pin, before routing and after each
round of repair, so that a pin that repair moves onto a new net gets one of its
own. The top's late repair and its slew and load stage do the same. A diode
beside a pin protects the gate only from the layer on which the router joins
it, so after detailed routing a walk along each such pin's wire
(``flow/route/pin_joins.py``) finds the first layer that reaches a diffusion.
It estimates the ratio left below that layer, and the diode ECO gives a new
diode to each pin over 60% of the limit. The same ECO gives one to every gate
within 5% of a limit in OpenROAD's checker, because that checker reads a
cumulative ratio about 0.5% below the kit's deck. The walk's table after the
stage is ``reports/5_3_joins.tsv`` in each level's build folder. At the top the
slew and load stage gives a second round to the pins still over that target
(``reports/5_4_joins.tsv``).

What stays weak: the walk's estimate chooses the ECO's targets and is not a
check. It counts a partition's metal on and above the pin's layer whole and
credits no diode inside the partition, and it leaves out the partition's metal
below the pin's layer, so it can read well below or well above the stricter
reading. The router still joins 66 of the top's 464 partition inputs to a
diffusion only on Metal5. A new route can therefore move faults to other nets,
and only the stricter reading of the GDS, which ``make signoff`` runs, shows
whether one stands.

Wire-load correlation
~~~~~~~~~~~~~~~~~~~~~

The specification's first measured ask, wire capacitance of the placement and
global-route estimates within 10% of OpenRCX for 90% of nets over 100 um, is
missed at both levels after three attempts. On layout 8 the partition
reaches 28.7% at placement and 46.1% at global route, and the top 19.6% and
34.8%. Its worst-setup half is met only at the top's global route (0.243 ns).
Since each stage repairs to its margin, the worst slack at the partition's
placement and global route and at the top's placement reads 0.844, 0.532 and
0.967 ns above the extracted worst, against 0.26 ns allowed. The best per-layer and via table fitted to
release-1's routed wires reaches 52.7% and 42.0%, because on one layer the
extracted capacitance per micron spreads by a factor of two with each net's
neighbours. The details are in the run record Correlation to extraction. The
delivered Liberty and SPEF come from OpenRCX extraction of the routed layout
and do not rest on these estimates.

Stage margins
~~~~~~~~~~~~~

The specification's second measured ask sets setup and hold margins at
placement, after the clock tree and after global route from the measured slack
drift. The margins are set from release-6's drift, and no endpoint that met its
stage margin fails at the end. Three are not reached at their stage in layout
8: placement hold at both levels (placement times ideal clocks and leaves hold
to the clock tree stage) and the top's placement setup (+1.170 ns against
1.24 ns). The details are in the run record Stage margins from the release
run's drift.

Rebuilding the views
--------------------

Run these targets from the repository root. Each stage reruns only when the
content of its inputs or settings changes.

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make pnr``
     - the partition to GDS, views and extraction records, then the top to GDS
   * - ``make views-ic_regen``
     - the partition's LEF with pin antenna areas, Liberty at each corner,
       netlist, SPEF and SDC in ``build/ic_regen/views``
   * - ``make views-ic_top``
     - the same views of the top in ``build/ic_top/views``
   * - ``make handoff``
     - both levels' views, the GDS and the ``func`` and ``shift`` SDC in
       ``build/handoff``, with ``SHA256SUMS``
   * - ``make antenna-strict-LEVEL``
     - the stricter antenna reading of a level's GDS

The top is placed, routed and signed off on the partition's
``build/ic_regen/views/ic_regen.lef`` and its three Liberty files. The views
rule writes the pin antenna areas into that LEF, and ``make handoff`` copies it
and the Liberty files unchanged, so the partition views in the hand-off are
byte for byte the ones that the top was built on.

Scan
----

The block has three scan chains. Chains 0 and 1 run on ``core_clk`` and chain 2
on ``ring_clk``, and no chain mixes the two. The chain lengths are in the scan
report of the latest run in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 115.2 MHz and 28.8 MHz
   * - ``shift``
     - 1 while shifting, timed as an input
     - 1
     - 25 MHz on both

In mode ``shift`` ``test_mode`` takes both resets past their synchronizers
straight to the registers' reset pins, so you must hold ``core_rst_n`` and
``ring_rst_n`` released from before the first shift edge to after the last
capture edge.

The SRAMs are not in the chains, and their BIST ports are tied off inside the
block, so the memories can be tested only through functional access. The
hand-off does not include test patterns.

Scan shift and flat timing
--------------------------

The sign-off command judges each level on its own and does not trace scan
chains, so two scripts of the repository check what it leaves out: that every
chain shifts through the four partition copies, and that the top meets timing
with the partition's netlist in place of its timing view. Both print their
progress, end with a PASS or FAIL line and exit with a non-zero status on any
failure, a missing input included.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

Run it from the repository root, with the netlists of both levels::

    scripts/scan_shift.sh [PARTITION_NETLIST [TOP_NETLIST]]

The netlists default to ``build/ic_regen/final.v`` and ``build/ic_top/final.v``.
The cell models are built with Yosys from the kit's Liberty, the clock gate
``sg13g2_slgcp_1`` gets a model of its own because Yosys leaves it out, and the
SRAMs are black boxes. Each level is then simulated in Verilator with
``scan_en``, ``test_mode`` and both resets at 1. Chains 0 and 1 shift on
``core_clk`` and chain 2 on ``ring_clk``, each clock at 25 MHz and the two out
of phase. At the top, the partition's netlist is used under all four copies.

A random pattern goes into every ``scan_in`` bit for as many cycles as the level
has scan flops, plus 256. A chain passes when its ``scan_out`` gives back the
pattern delayed by the chain's length, which the script measures and prints. A
level passes when every chain passes and the three lengths add up to its scan
flops (at the top, its own and four times the partition's). The testbench, the
models and the shift logs are written to ``build/scan_shift/`` (another folder
can be named in ``SCAN_SHIFT_OUT``). A run takes about 8 minutes, most of it
spent by Verilator on building the top.

To see the check fail, give ``--cut ic_regen`` or ``--cut ic_top`` ahead of the
netlists. The script then ties the scan input of one flop low in its copy of
that level's netlist, and the chain through that flop must be reported broken.
``SCAN_SHIFT_LEVELS=ic_regen`` limits a run to the partition.

Flat timing
~~~~~~~~~~~

Run it from the repository root once both levels are signed off::

    scripts/flat_timing.sh

It starts one ``sta`` session for each mode (``func``, ``shift``) and corner
(slow, fast). Each session reads the kit's Liberty of the corner, the partition's
netlist and the top's netlist, and links ``ic_top`` so that ``u_regen0`` to
``u_regen3`` are the partition's gates. It reads the top's SPEF and the
partition's SPEF once under each instance path, then the mode's SDC
(``constraints/ic_top.func.sdc`` or ``constraints/ic_top.shift.sdc``) with
propagated clocks and derates of 5% early and late. The top's SDC cannot name
cells inside the hardened block, so the partition's crossing exceptions are read
from ``constraints/ic_regen.sdc`` and applied under each copy.

.. list-table:: Inputs
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``
     - ``build/signoff/ic_top/layout/final.v``
   * - ``FLAT_REGEN_NETLIST``
     - ``build/signoff/ic_regen/layout/final.v``
   * - ``FLAT_TOP_PARASITICS``
     - ``build/signoff/ic_top/parasitics`` (``slow.spef``, ``fast.spef``)
   * - ``FLAT_REGEN_PARASITICS``
     - ``build/signoff/ic_regen/parasitics``
   * - ``FLAT_OUT``
     - ``build/flat_timing``
   * - ``FLAT_ESTIMATED``
     - 0

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Fails when
   * - inputs
     - a netlist, SPEF, SDC or Liberty file is missing, or a session ends
       without its figures
   * - linking
     - a partition copy is not linked to the partition's netlist
   * - annotation
     - a driver whose net has a load has no parasitics or only part of them
       (``report_parasitic_annotation``)
   * - constraints
     - the top's SDC names a net, a hierarchical pin or cell, or an object
       that is not found
   * - slack
     - the worst setup or hold slack of the block, or of the paths into or out
       of a partition, is negative

Every session writes ``timing.rpt`` (worst paths of the block),
``boundary.rpt`` (worst paths through the partitions' pins),
``constraints.sdc`` (the constraints as read) and ``result.txt`` to
``build/flat_timing/MODE/CORNER/``. The script ends with a table of the worst
setup and hold slack of the block, into a partition and out of one.

Before sign-off you can run it on placed databases. Write each level's netlist
and parasitics estimated from placement in the same folder layout, and let the
script accept them::

    for level in ic_regen ic_top; do
      INPUT=build/$level/3_place.odb OUT=build/flat_timing/placed/$level TECH_DIR=build/tech \
        openroad -no_init -exit scripts/flat_timing_placed.tcl
    done
    FLAT_ESTIMATED=1 \
      FLAT_TOP_NETLIST=build/flat_timing/placed/ic_top/layout/final.v \
      FLAT_REGEN_NETLIST=build/flat_timing/placed/ic_regen/layout/final.v \
      FLAT_TOP_PARASITICS=build/flat_timing/placed/ic_top/parasitics \
      FLAT_REGEN_PARASITICS=build/flat_timing/placed/ic_regen/parasitics \
      scripts/flat_timing.sh

Each estimated SPEF begins with a comment that marks it, and the script refuses
it unless ``FLAT_ESTIMATED`` is 1. In such a run the clocks stay ideal, because
a placed database has no clock tree, and every line and the final PASS or FAIL
are marked as an estimate. Its figures are never sign-off figures.

Open items
----------

The block is not signed off. The wire-capacitance correlation of the
estimates stands open (see Known weaknesses), the README gives the sign-off
state of each level, and every target not yet met stands in ``signoff/pending``
with its figure. Each figure of this document names the run that made it.
