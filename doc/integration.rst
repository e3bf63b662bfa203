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

The Makefile builds every view from a clean checkout with the installed tools.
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
hops 1 to 4. The outline is about 3,840 x 1,920 um, and the LEF gives the exact
size and pin positions.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``ant_valid``, ``ant_a0_i``, ``ant_a0_q``, ``ant_a1_i``, ``ant_a1_q``
   * - east
     - ``res_valid``, ``res_a0_i``, ``res_a0_q``, ``res_a1_i``, ``res_a1_q``
   * - north, centred
     - ``dec_valid``, ``dec_data``, ``dec_ready``, ``est_valid``,
       ``est_data``, ``est_ready``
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
  beat after the reset is chip 0 of frame 0.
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

Open items
----------

The sign-off state of each level is given in the README, and every target not
yet met stands in ``signoff/pending`` with its figure. The measured sizes,
timing and IR drop of each run are recorded in ``runs/``. Until the block signs
off, treat the outline and the figures of the Specification as estimates.
