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
Each signal pin of the hand-off LEFs carries the gate, diffusion and metal
areas of its net inside the block, so that your antenna check sees the gates
behind the pins.

The block passes the kit's antenna deck, and a stricter reading of the deck,
which credits a diode only on the layers already joined to the gate
(``make antenna-strict-ic_top``). Every partition input at the top has a diode
that joins its wire below Metal5, and every gate within 5% of an antenna limit
has a diode of its own, which the diode ECO stage of each level makes sure of
after detailed routing. Without that stage, nine gates behind partition pins
read 206 to 348 and one scan flop input inside the partition 200.17.
The README gives the targets and the sign-off state of the views.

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
     - LEF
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

Instantiating the block
-----------------------

``ic_top`` has no parameters. The number of user-finger slots in each
partition is fixed at synthesis, and you can read it from ``SLOT_COUNT`` at
hops 1 to 4. The outline is 4,591.2 x 2,294.5 um, and the LEF gives the exact
size and pin positions.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``ant_valid``, ``ant_a0_i``, ``ant_a0_q``, ``ant_a1_i``, ``ant_a1_q``
   * - east
     - ``res_valid``, ``res_a0_i``, ``res_a0_q``, ``res_a1_i``, ``res_a1_q``
   * - north, over the channel between the partitions
     - ``dec_valid``, ``dec_data``, ``dec_ready``, ``est_valid``,
       ``est_data``, ``est_ready`` (two pins a track, on Metal2 and Metal4)
   * - south, centred
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``

The block uses every routing layer of the kit, Metal1 to Metal5 for signals and
Metal5, TopMetal1 and TopMetal2 for its grid, so you cannot route signals across
it. Plan your channels around it.

The input and output delays that the block was closed against are in its
``func`` SDC. Drive the ports from a register close to the pins, as those
budgets assume (antenna inputs 3.9 ns, residual outputs 3.5 ns, decoder link
4.3 ns, estimate link 3.9 ns and ring 13.9 ns of the period outside the block).

Fill and density
----------------

The rows are filled with the kit's plain filler cells, without decap cells,
which break rule M1.b. The GDS carries no metal or Activ fill, and the kit's
density rules have not been run on either level. Fill the block with the rest
of the chip and check density there. The sign-off command leaves the kit's
extra DRC rules out for designs of over 10,000 cells. They were run once on
each level of the delivered layout, with the same command and those rules
turned on, and found nothing.

Clocks and resets
-----------------

``core_clk`` is 115.2 MHz, 30 times the chip rate, and ``ring_clk`` is
28.8 MHz. The two are asynchronous, and you may source them from unrelated
clocks. In scan shift both run at 25 MHz. The block's clock trees are built,
and its Liberty includes their insertion delay.

Both resets are active low and asserted asynchronously. The block releases them
through its own synchronizers. Follow these rules, which are given in full in
the Interface document, section Resets:

* Hold each reset for at least its minimum length.
* Keep ``ant_valid`` low and send no ring byte until the reset of that domain
  has ended.
* After a core reset, restart the antenna stream at a frame boundary. The first
  beat after the reset is chip 0 of frame 0, unless you have written the same
  ``START_COUNT`` to the top and to every partition before it, in which case
  the stream restarts at that chip and frame.
* After a core reset, the decoder drops the rest of any message that the reset
  interrupted and starts again with a header.

Either reset may be applied alone. The other domain keeps working.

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
``CNT_QUEUE_FULL``. The rules are
in the Interface document, sections Decoder link, Scheduling and Partition job
handling.

Send an estimate word at least 15 cycles before the antenna beat that starts
the chip from which it should apply (Interface document, section Channel
estimates).

Power
-----

The block has one supply net and one ground net. Its supply pins are on
TopMetal2, and its grid runs on Metal5, TopMetal1 and TopMetal2 down to the
Metal1 rails of the cells. The 3% static IR drop of each rail is spent inside
the block (1.5% in the partitions and 1.5% in the top), measured from the
TopMetal2 pins. Your grid must therefore hold those pins at the supply within a
budget of its own.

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
     - 1
     - 1
     - 25 MHz on both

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

The sign-off state of each level is given in the README, and every target not
yet met stands in ``signoff/pending`` with its figure. The measured sizes,
timing and IR drop of each run are recorded in ``runs/``. Until the block signs
off, treat the outline and the figures of the Specification as estimates.
