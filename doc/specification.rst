Specification
=============

The canceller removes one carrier's regenerated HSUPA uplink users from the
antenna samples. Its top level, ``ic_top``, holds the cancel scheduler and the
top datapath and places four copies of one hardened partition, ``ic_regen``,
the regenerator. Everything runs on ``core_clk`` at 115.2 MHz, which gives 30
cycles for each chip at 3.84 Mchip/s. Only the register ring runs on
``ring_clk`` (28.8 MHz), which is asynchronous to the core clock. The block is
built on IHP SG13G2 with the kit's own SRAM macros.

This document describes how the block is built. What you see at the pins and
registers, and what the streams must contain, is defined in the Interface
document, and the limits that sign-off holds the block to are in
``signoff/ic_top.limits.toml`` and ``signoff/ic_regen.limits.toml``.

Data flow
---------

The decoder link on the north edge delivers one message for each user and HARQ
process: a header, then the soft values of a failed process (16 to a 64-bit
word) or the re-encoded bits of a passed one (64 to a word). The cancel
scheduler checks every header, drops the messages that break a rule or lie
below the E-DPCCH threshold, and forwards the others whole to the partition
that owns the user. The channel-estimate link, also on the north edge, is
routed by the top to the partition named in each word.

In the partition, a failed job's soft words are combined into the soft buffer
by read-modify-write, and a passed job's bits are written into its user's
region of the regeneration queue. Each user has its own frame offset, and each
finger switches to a new job, and restarts its long code, at its user's frame
boundary plus the finger's delay. In every chip the regenerator visits each
user-finger slot once, one slot a cycle. It takes the slot's current symbol,
spreads it with the OVSF code, scrambles it with the uplink long code, weights
it by the finger's channel estimate for each antenna and adds it into that
antenna's accumulator. At the end of the chip the partition drives one complex
sample per antenna from its output register.

The top sums the four partition streams, interpolates the sum to two samples a
chip in the chip pulse filter and subtracts the result from the antenna samples
read out of the alignment buffers. It saturates the difference to 10 bits and
drives it on the east edge. The antenna samples enter on the west edge and are
carried east along the spine to the alignment buffers.

The rules of each step (message format, drop order, stale bits, descriptors,
queue release and arithmetic) are given in the Interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Level
     - Unit
     - Function
   * - top
     - ``link_rx`` (two)
     - registered valid/ready receiver with a two-entry skid buffer, one for
       ``dec_`` and one for ``est_``
   * - top
     - ``cancel_sched``
     - header checks, user table, threshold test, stale bits, drop counters
   * - top
     - ``job_queue`` (four)
     - the job queue of one partition and the dispatch of its words
   * - top
     - ``est_route``
     - routing of each estimate word to its partition
   * - top
     - ``chip_timer``
     - chip and frame counts from the antenna beats, starting at the start
       count, and the strobes sent to the partitions through pipelines of
       equal depth
   * - top
     - ``ant_pipe``
     - antenna input register at the west edge and the pipeline east
   * - top
     - ``align_buf``
     - the two alignment SRAMs, written on every beat and read two samples a
       chip
   * - top
     - ``stream_sum``
     - four-way sum of the partition streams per antenna, I and Q
   * - top
     - ``pulse_filter``
     - interpolating chip pulse filter per antenna, I and Q
   * - top
     - ``residual_sub``
     - subtraction, saturation and the residual output register
   * - top
     - ``top_regs``
     - the top's registers
   * - partition
     - ``job_rx``
     - job input buffer, descriptors and the split of payload between the
       combiner and the queue
   * - partition
     - ``soft_combiner``
     - read-modify-write combining of soft words
   * - partition
     - ``bank_arbiter``
     - access to the three soft banks by the combiner and the symbol fetch
   * - partition
     - ``regen_queue``
     - one region a user on the two-port SRAM, with its own pointers and
       release count
   * - partition
     - ``slot_engine``
     - slot state, the partition's own chip and frame count, user chip counts
       and the one-slot-a-cycle sequence
   * - partition
     - ``code_gen``
     - uplink long code (25-bit x and y sequences) and OVSF code for each slot
   * - partition
     - ``symbol_fetch``
     - symbol windows of each slot, filled from the soft banks or the queue
   * - partition
     - ``finger_mac``
     - spreading, scrambling and complex weighting for both antennas
   * - partition
     - ``chip_accum``
     - per-antenna accumulation and the stream output register
   * - both
     - ``ring_node``, ``ring_regs``
     - ring node on the ring clock, and the core side of its crossing, which
       performs the register access
   * - both
     - ``sram_*``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers around the SRAM macros, ``sg13g2_slgcp_1`` and synchronizer
       flops

The four partition copies are identical and take no parameter. A ring packet
therefore reaches a node by hop count, and the top routes each estimate word by
the partition field that it carries.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_soft0`` to ``u_soft2``, each partition
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - soft buffer banks, 512 words of 64 bits each
   * - ``u_queue``, each partition
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - regeneration queue, 256 entries of 32 bits
   * - ``u_align0``, ``u_align1``, top
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - antenna alignment, one per antenna

That makes 18 macros in the block. Every macro's ``A_DLY`` and ``B_DLY`` are
tied to 1, and its BIST port is tied off in the wrapper.

Soft buffer
~~~~~~~~~~~

The soft buffer holds 8 users x 4 HARQ processes x 48 words, which is 1,536
words and exactly fills the three banks. Word address ``a`` lies in bank
``a mod 3`` at row ``a div 3``. Because 48 is a multiple of 3, every region
starts in bank 0 and has 16 rows in each bank, and consecutive words of a job
rotate over the three banks.

The combiner issues its reads in the even cycles of a free-running two-cycle
phase and writes each word three cycles after its read, which is always an odd
cycle. A read and a write of the combiner therefore never meet in one cycle.
Within a job a bank sees the combiner at most once in every three cycles (read
of word ``w`` at cycle ``2w``, its write at ``2w + 3``, the read of word
``w + 3`` at ``2w + 6``). Every region starts in bank 0, so where one job
follows another a bank can be busy in a few closer cycles. The symbol fetch
takes any cycle that the combiner leaves free on the bank it needs. A symbol lasts at least 64 chips (1,920 cycles) and one
soft word holds 16 symbols, so a slot needs a new word at most once every
1,024 chips and the fetch can always wait.

A combined word is read again only after its write has been issued, because
the shortest failed job has 10 words and the scheduler sends payload to a
partition at most once every two cycles. No bypass is therefore needed between
the combiner's write and a later read.

Regeneration queue
~~~~~~~~~~~~~~~~~~

The queue is split into eight regions of 32 entries (1,024 bits), one for each
local user, each with its own write position and release count. A passed job of
``W`` words takes ``2W`` entries from its user's write position on. The symbol
fetch reads a region as its user's fingers need the bits.

The macro has no read-write conflict handling, so an entry may be overwritten
only after its last read has returned its data. The same hazard is handled in
*Generador de formas de onda arbitrario con una FPGA*, section 3.7.3, where a
FIFO's full flag is raised one period early because of the memory's read
latency. Here the free space of a region is taken from the user chip rather
than from the reads. An entry counts as released 256 chips after a finger of
delay 0 has finished with it, which is two chips after the finger with the
largest delay (255 chips) has finished with it. A region therefore reads full
for at least one chip (30 cycles) after the last possible read of an entry. The release
rule is given in the Interface document, section Partition job handling.

``job_afull`` is raised early in the same sense. It rises when the 16-word job
input buffer holds 8 words, so that the words already in the top's output
register, the partition's input register and the scheduler's pipeline still
find room. It reflects only that buffer. A job that finds no room in its queue
region is discarded and counted and never holds up the link.

Job descriptors stay in flops, three for each user (the frames before, at and
after the user's current frame).

Alignment buffers
~~~~~~~~~~~~~~~~~

Each alignment buffer holds one complex sample (10-bit I and Q) a word, so 512
samples cover 256 chips of alignment delay. Every beat writes one word and
reads one. The delay ``ALIGN_DELAY`` must lie between 1 and 511
samples, because a read and a write of one address in the same cycle are not
defined for the macro.

Supported traffic
-----------------

The memories set the traffic that the block supports. Users have the 10 ms TTI
(one radio frame of 38,400 chips, four HARQ processes) and one E-DPDCH code at
a spreading factor of 64 to 256, so a process carries 150 to 600 coded bits.

.. list-table::
   :header-rows: 1

   * - Store
     - Region
     - Largest process
     - Margin
   * - soft buffer
     - 48 words, 768 soft values
     - 38 words, 600 values (SF 64, failed)
     - 10 words
   * - regeneration queue
     - 32 entries, 1,024 bits
     - 20 entries, 640 bits (SF 64, passed)
     - 12 entries

The soft region holds the largest process with room to spare. The queue region
cannot hold two SF 64 jobs whole (40 entries), but it holds the tail of the
running job while the next one arrives, because the running job releases its
entries as its fingers pass them (see Queue early fit below). A shorter
spreading factor is not supported. At SF 32 a failed process would need 75
words and a passed one 1,200 bits. The scheduler drops such messages by their
word count.

The decoder link carries at most one word a cycle for the four partitions
together. The whole load is small: 32 users with one 39-word message each
(header and SF 64 soft payload) make 1,248 words a TTI, against 1,152,000
cycles. The link rate matters only for bursts, which is why the throughput
figure is taken over a burst to one partition.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Stages
     - Budget
   * - partition output register to pulse filter input
     - top input register, sum register, filter input register (3 cycles)
     - 5 cycles
   * - alignment SRAM read to residual pins
     - read data register, subtraction register, output register (3 cycles)
     - 5 cycles
   * - antenna pins to alignment SRAM write
     - input register at the west edge, then a register about every 1 mm
     - free, absorbed in the alignment delay
   * - decoder and estimate links
     - input registers and a registered ``ready`` at the spine centre
     - 4.3 ns and 3.9 ns outside the block

The two fixed-latency paths leave two spare cycles each, which you can spend on
a repeater register if placement shows a long wire. Each beat's alignment read
follows its write by a fixed number of cycles, so the residual latency is the
same for every beat. It must fall within the window of the Interface document,
section Top datapath.

Every partition port is registered on the partition's side and on the top's
side, so a path between partitions crosses only the spine and the channels. The
chip timer sends ``chip_start`` and ``frame_start`` to the four partitions
through pipelines of equal depth, so the four streams reach the sum in the same
cycle.

The chip timer and each partition's slot engine take their first chip after a
core reset from their own ``START_COUNT`` register, which is 0 unless it has
been written since the reset. A stream can therefore begin a few hundred chips
before a user's boundary, or in a later frame, instead of a whole frame ahead
of it. The partition's register follows the pattern of the user offsets: it is
written through the ring crossing like every other register and read only by
core-domain logic, so it adds no crossing.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Reaches
   * - ``core_clk``
     - 115.2 MHz (8.680 ns)
     - 25 MHz
     - every unit except the ring nodes
   * - ``ring_clk``
     - 28.8 MHz (34.722 ns)
     - 25 MHz
     - ``ring_node`` at the top and in each partition

The two clocks are asynchronous in both modes, and neither is divided inside the
block. Only ``ring_node`` crosses between them. A write or read request passes
from the ring side to the core side through a two-flop synchronizer and is
acknowledged the same way back. The address and data of the access are held in
registers that do not change while the request is up. Every path between the
domains carries ``set_max_delay -ignore_clock_latency`` of one core period
(8.680 ns) with ``set_false_path -hold``. The bound makes sure that the held
address and data have settled before the synchronized request acts on them,
which takes at least two core edges. The asynchronous reset inputs carry the
same bound.

Clock gating uses ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper. Its
test enable is high in shift, so every gated register shifts.

A gate serves a group of registers that load together, such as one slot's code
state, a job buffer entry or a job descriptor. Tables that are written one
entry at a time and seldom have one gate for the whole table, which opens only
in a cycle that writes one of its entries, and every entry holds through its
own enable. These are the partition's configuration registers (user code,
offset and gain, slot configuration and start count, opened by a register
write), the finger estimates (two antennas for each slot, opened by an applied
estimate word, at most one every chip) and the symbol fetch's first soft values
(4 bits for each user and process), current symbols and next symbols (5 bits a
slot). A gate for each entry of such a table would save little power, since
the table's clock already runs in few cycles, and every gated clock is a clock
domain of its own in RTL simulation, which slows the testbench.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a ``reset_sync`` in each level. The cycle at which each reset has ended,
its minimum length and what it clears are given in the Interface document,
section Resets. The registers that hold a crossing's address and data have no
reset, so a ring reset clears only the request and an interrupted access is
done whole or not at all. A ring access that reaches a node whose core domain is
in reset, or whose crossing is still busy, is refused and changes nothing.

The top and each partition release their own synchronizer, so a partition may
leave reset one cycle after the top. No strobe, job word or estimate may
therefore reach a partition's input register before edge 5 of the count in the
Interface document, section Resets. The first beat is taken at edge 3 and the
first link word at edge 4, and each passes at least one more top register before
the partition's input register, so this holds by construction.

Scan
~~~~

The cell lists contain no latches, so the chains have no lock-up latches and no
chain mixes clock domains. Each level has two chains on ``core_clk`` and one on
``ring_clk``, and the top stitches each partition's chains into its own chain of
the same clock. A top chain runs from ``scan_in`` through the four partitions in
the order ``u_regen0`` to ``u_regen3``, as the RTL joins them, and then through
the top's own registers to ``scan_out``, so that every partition pin stays
connected as the RTL has it. The block has three chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``core_clk``
     - core registers of the top and of every partition, first part
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``core_clk``
     - core registers of the top and of every partition, second part
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``ring_clk``
     - the ring nodes of the top and the partitions

In mode ``shift`` both clocks run at 25 MHz with ``test_mode`` at 1, and
``scan_en`` is timed as an input on both clocks with half the period (20 ns)
outside. In mode ``func`` both are 0. The SRAMs are not in the chains. Their read
data registers are, and the macros' BIST ports are tied off, so the memories are
tested only through functional access. A chain must not end on the first stage
of a synchronizer.

Floorplan
---------

Partition
~~~~~~~~~

The partition, ``ic_regen``, is about 1,880 x 800 um with every pin on the
south edge.

.. code-block:: text

   +------------------+------------------+---------+
   | soft bank 0  R0  | soft bank 1  R0  |         |
   +------------------+------------------+         |
   |  bank registers     combiner, arbiter         |
   |  slot engine, code generators, finger MACs    |
   +------------------+--------------+-------------+
   | soft bank 2  MX  | queue  MX    |  pin field  |
   +------------------+--------------+-------------+
                                        pins (south)

Soft banks 0 and 1 sit side by side on the north edge (R0, pins facing south).
Soft bank 2 and the regeneration queue sit on the south edge (MX, pins facing
north). The east end of the south edge, about 200 um, is left for the pin field
and the port registers. The logic fills the band of about 417 um between the two
macro rows, less the halos. The registers that capture each bank's read data
lie along that bank's pin edge, and the combiner and the arbiter lie in the
middle of the band, where every bank is close.

The partition has 196 signal pins in the 200 um pin field, alternately on
Metal2 and Metal4, so each layer has a pin about every 2 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - ``job_``
     - 66
   * - ``est_``
     - 33
   * - ``chip_start``, ``frame_start``
     - 2
   * - ``strm_``
     - 65
   * - ``ring_in_``, ``ring_out_``
     - 18
   * - ``scan_``, ``test_mode``
     - 8
   * - clocks and resets
     - 4

Top
~~~

The top, ``ic_top``, is about 3,840 x 1,920 um, a 2:1 rectangle.

.. code-block:: text

                   dec_, est_ (north channel)
   +---------------------+--+---------------------+
   |  P0  R0             |  |             P1  MY  |
   |                pins |  | pins                |
   +---------------------+--+---------------------+
   ant_  pipeline   filter  centre   align SRAMs   res_
   +---------------------+--+---------------------+
   |                pins |  | pins                |
   |  P2  MX             |  |           P3  R180  |
   +---------------------+--+---------------------+
            ring_, scan_, clocks, resets (south channel)

P0 is placed at the north-west (R0), P1 at the north-east (MY), P2 at the
south-west (MX) and P3 at the south-east (R180), so that the four pin fields
meet at the die centre. Plain channels of 40 um separate P0 from P1 and P2 from
P3 and hold only routing and repeaters. A horizontal spine of about 280 um
between the two rows carries the antenna pipeline from the west edge. The spine
centre holds the link receivers, the scheduler, the estimate router, the ring
node and the sum. The pulse filter lies at or west of the centre, where the
spine has room. The two alignment SRAMs sit side by side in the east half of the
spine (R0, pins facing south), and the subtraction and the residual registers
lie at the east edge. The filter output runs east past the SRAMs with one
pipeline register, whose latency the alignment delay absorbs.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``ant_``
     - 41
   * - east
     - ``res_``
     - 41
   * - north, centred over the channel
     - ``dec_``, ``est_``
     - 100
   * - south, centred under the channel
     - ``ring_in_``, ``ring_out_``, ``scan_``, ``test_mode``, clocks, resets
     - 30

Note that the partitions use Metal1 to Metal5 for signals, so the top cannot
route signals over them. The 100 link signals run down the north channel to the
spine centre. With Metal2 and Metal4 the 40 um channel has about 166 vertical
tracks, so the links take about 60% of them.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - Supply pins
   * - ``ic_regen``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 stripes
     - TopMetal1
   * - ``ic_top``
     - Metal1 to Metal5
     - Metal1 rails, Metal5, TopMetal1 and TopMetal2 stripes
     - TopMetal2

The SRAMs bring their supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) out on
vertical Metal4 pins, which the stock grid does not reach. Each level crosses
them with Metal5 straps. The top joins the partitions' TopMetal1 supply pins
from TopMetal2. The 3% static IR drop of each rail is shared as 1.5% inside the
partition and 1.5% in the top, because the drops of the two levels add.

Sizes and margins
-----------------

Every figure in this section is an estimate made before the first synthesis.
The outline, the cell counts and ``SLOTS`` are redone from the first synthesis
and placement, and the measured figures are recorded in ``runs/``.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area (filler and decap aside) over the core
area less the macro footprints, and the partition's target is 52%. The cell
area is estimated from 25 um2 a placed cell. About 5,000 of the 18,000 cells
are scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2), and the rest average about
10 um2. The SRAM input delay cells, the clock tree and repair come on top.

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Area (um2)
   * - logic and registers
     - 18,000 cells at 25 um2
     - 450,000
   * - SRAM input delay cells
     - about 280 driven macro inputs, one or two ``sg13g2_dlygate4sd3_1``
       (16.3 um2) each
     - 7,000
   * - clock tree
     - about one buffer for every seven flops
     - 10,000
   * - repair
     - 5% of the logic, assumed
     - 22,500
   * - total
     -
     - 489,500

The south macro row sets the width. Soft bank 2 and the queue are 1,487 um
long, and with the 200 um pin field and three halos of 40 um they need about
1,810 um. At 1,880 um wide, the height that gives 52% is about 790 um, so the
outline is 1,880 x 800 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
   * - core area
     - 1,504,000 um2
   * - macro footprints (three banks and the queue)
     - 546,574 um2
   * - utilization by the definition above
     - 51%
   * - halos of 20 um, 40 um on the pin sides
     - about 152,000 um2
   * - area left for cells
     - about 805,000 um2
   * - density in that area
     - about 61%

The density in the area that the halos leave is the figure to watch at the
first placement, since the utilization target does not see the halos.

Top outline
~~~~~~~~~~~

Two partitions and a channel give 2 x 1,880 + 40 = 3,800 um of width, and two
partitions and the spine give 2 x 800 + 280 = 1,880 um of height. The outline of
3,840 x 1,920 um leaves about 20 um at each die edge for the pins. The spine
(3,800 x 280 um) less the two alignment SRAMs and their halos leaves about
692,000 um2 for the top's own 14,000 cells (about 350,000 um2 at 25 um2, a
little more with the tree and repair), a density of about 55%.

Stage timing
~~~~~~~~~~~~

A register-to-register stage at the slow corner (1.08 V, 125 C) has this much
room:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.680
   * - less setup uncertainty
     - 8.420
   * - less 5% OCV on the path
     - 8.02
   * - less the setup of a scan flop (about 0.18)
     - 7.84

The 7.84 ns pay for the launching flop's clock-to-output (about 0.4 to 0.6 ns at
the slow corner), the logic and the wires. Hold uses an uncertainty of 50 ps and
is checked at the fast corner as well.

The SRAMs read in 6.42 ns (512x64), 5.25 ns (256x32) and 6.56 ns (512x32) at the
slow corner. Against the 7.84 ns of a stage, that leaves about 1.4, 2.6 and
1.3 ns for the wire and any clock skew between the macro and the capturing
register. Read data must therefore go straight into a register beside the
macro's pins, with no logic in between. The macros' input hold times are long
(up to 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at the slow corner), so
every driven macro input gets delay cells, placed along the pin edge and counted
in the area above.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Because every partition port is registered on both sides, every path across the
boundary runs from one register to another. The top's side has a register at
the spine centre and up to about 1 mm of wire to the farthest pin of a pin
field, which costs about 0.5 ns of clock-to-output and 1.5 ns of buffered wire
at the slow corner. The partition's side is a register beside the pin field.
Each side gets half the period, and the partition's constraints give every port
this external delay, counted from the mean clock arrival of the built tree:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and mode
     - Input and output delay
   * - ``job_``, ``est_``, ``chip_start``, ``frame_start``, ``job_afull``, ``strm_``
     - ``core_clk``, ``func``
     - 4.34 ns
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``, ``func``
     - 17.36 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock, ``shift``
     - half that clock's period
   * - ``scan_en``
     - both clocks, ``shift``
     - 20 ns, half the shift period

The minimum delay of every port is 0 ns.

The resets and ``test_mode`` are not timed as data. The resets carry the bound
of the crossings (see Clocks), and ``test_mode`` is constant in each mode.

Queue early fit
~~~~~~~~~~~~~~~

A job is written into its queue region when its header is taken, and only if
the region has room for all of it. One entry of 32 bits lasts ``32 x SF``
chips, which is 2,048 chips at SF 64. A running SF 64 passed job holds 20
entries, which leaves 12. A pending SF 64 passed job needs 20, so the running
job must first release 8 entries. Its entries are released 256 chips behind
its start, one every 2,048 chips, so the eighth is released at user chip
256 + 8 x 2,048 = 16,640. A pending SF 64 passed job therefore always fits from
user chip 16,640 on (4.3 ms into the frame). It is on time until user chip 38,000, which leaves a window of
21,360 chips (5.6 ms) for the decoder to deliver it. Any job fits once its user
has no running passed job.

Combining throughput
~~~~~~~~~~~~~~~~~~~~

A partition combines one soft word every two cycles, set by the even/odd
schedule of the soft banks. Each partition's queue in the scheduler holds two
words, so the decoder link takes the first few words of a message at one a
cycle and the rest at its partition's rate of one payload word every two
cycles. Messages to different partitions overlap by only a few words, and the
link carries about one word every two cycles however many partitions share it.
The throughput figure ``combine_cycles`` is therefore taken over a burst of
soft words to one partition while every slot of every partition regenerates,
and must be at most 2.0. The workload run of the testbench prints it.

Slot count
~~~~~~~~~~

``SLOTS`` in ``ic_pkg`` is the number of user-finger slots in a partition. It is
at most 30, the cycles of one chip, because the regenerator visits one slot a
cycle. The plan is 28 slots (seven users of four fingers), and 20 to 30 are
accepted. Each slot keeps its own code state (the 25-bit x and y sequences),
two channel estimates of 24 bits and a written and a working configuration in
flops, about 120 flops, so ``SLOTS`` moves the partition's size more than any
other parameter.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
   * - ``SLOTS``
     - 28 (20 to 30 accepted)
   * - partition, placed cells
     - 18,000
   * - top's own, placed cells
     - 14,000
   * - block, placed cells (4 x 18,000 + 14,000)
     - 86,000

``SLOTS`` is set once, from the first synthesis, to the value in the accepted
range that brings the partition nearest to 18,000 placed cells and the whole
block nearest to 86,000. The cell count of every synthesis is recorded in
``runs/``.

Measured figures
~~~~~~~~~~~~~~~~

The first synthesis and placement replaced the estimates as below (runs
synth-1, synth-2 and place-2 in ``runs/``). Placement figures are estimates
with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
     - Measured
   * - ``SLOTS``
     - 28
     - 20, the nearest to the planned size in the accepted range
   * - partition logic cells, synthesis
     - 18,000 placed
     - 29,012 (buffers and ties aside), about 60% over
   * - top's own logic cells, synthesis
     - 14,000 placed
     - 13,225 (buffers and ties aside)
   * - partition outline
     - 1,880 x 800 um
     - 2,250 x 960 um, computed from the netlist area
   * - partition utilization at placement
     - 51% (target 52%)
     - 47.6%, before the clock tree and hold cells
   * - top outline
     - 3,840 x 1,920 um
     - 4,560 x 2,279 um

Most of the partition's excess is state that the Interface document requires
for every slot and user (long-code state, estimates, working and written
configuration, descriptors of three frames and the job input buffer), so it
does not shrink with ``SLOTS``.

The table gates of the Clocks section, which give three tables one gate
each in place of one for each entry, add hold logic: synthesis on commit
ee2bc23 gives the partition 33,718 logic cells, 87% over the estimate, and an
outline of 2,299.2 x 979.0 um (runs synth-3 and release-5).

Outline from the measured placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline of release-5 was sized from the netlist area with 18% allowed for
the clock tree and repair, and that allowance did not go to the placed cells,
so the partition placed at 47.9%. The partition's core is now sized from the
standard-cell area of a placed database, filler and decap aside, measured after
scan, the SRAM inputs' hold cells and repair at placement. The clock tree and
the hold cells that come after placement are not part of the definition, so
they are not allowed for.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Run
   * - placed cell area on release-5's outline
     - 781,413 um2
     - route-6
   * - placed cell area on the first new outline
     - 780,758 um2
     - place-4
   * - macro footprints
     - 546,574 um2
     -
   * - sizing utilization, a point above the 52% target
     - 53%
     -
   * - core, 780,758 / 0.53 + 546,574
     - 2,019,702 um2, 2,193.1 x 922.3 um at the plan's aspect of 0.42
     -
   * - die with 10 um margins (snapped to sites and rows)
     - 2,213.3 x 945.0 um, 2,091,550 um2 (at most 2,120,000)
     - route-7
   * - placed utilization on that die
     - 52.9% (781,429 um2)
     - route-7

The extra point leaves room for a placement that needs up to 2% less repair
area on the smaller outline. The floorplan check fails a placed utilization
below 52% or above 55%.

The top follows from two partition widths, the 40 um channel and a 2:1
outline. Two partitions of 2,213.3 um and the channel give a core of
4,466.4 um and a die of 4,486.6 x 2,241.5 um (10,056,800 um2, at most
10,220,000). Two partition heights of 945.0 um leave a spine of 328.9 um, of
which 69.1 um lie under the alignment SRAMs' halo (route-top-8).

Wire table and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement and global route estimate wires from a per-layer table that the
technology set-up writes (``build/tech/rc.tcl``). It takes each layer's
resistance and capacitance from the kit's nominal extraction rules, the slow
and fast corners' capacitance from the spread of the kit's maximum and minimum
rule sets, and scales all capacitance by 0.72. On the partition's trial route
(route-trial) the unscaled table read a median 1.38 times the extracted
capacitance of nets over 100 um, because it counts a neighbour on both sides.
Net estimates before layer assignment use the mean of Metal2 and Metal3. The
table misses the specification's correlation ask (see the correlation record),
and no per-layer table can meet it on these layouts.

Each stage repairs to a margin that covers the slack its endpoints lose by the
end. The margins come from the drift of release-6 (rebuilt as run drift-1)
from each stage to the extracted record, which reads setup and hold below
sign-off on that layout. Each covers the loss of all but 1% of the endpoints,
or the worst loss of an endpoint within 0.3 ns of zero at the stage where that
is larger, rounded up to 10 ps. The 0.1% tail lies at endpoints with slack to
spare, and a trial margin taken from it (0.15 ns of hold at the partition's
clock tree) tripled the hold cells and overflowed global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup (ns)
     - Partition hold (ns)
     - Top setup (ns)
     - Top hold (ns)
   * - placement
     - 1.15
     - 0.18
     - 1.24
     - 1.13
   * - clock tree
     - 0.68
     - 0.06
     - 0.85
     - 0.18
   * - global route
     - 0.38
     - 0.10
     - 0.37
     - 0.16

The partition keeps 0.10 ns of hold at global route, above the 0.08 ns that
its drift gives, because flat timing reads hold inside the partitions about
35 ps worse than sign-off (Flat hold inside the partitions). Placement times
ideal clocks and leaves hold, the SRAM inputs' above all, to the clock tree
stage, so its hold margins are not repaired to. Hold repair aims 0.02 ns above
the margin, and global route repairs hold once more after legalization and the
diodes. Slew and load keep 40% of each limit free at global route (route-2, 11
pins over the slew limit with 20%).

``scripts/stage_margins.py`` checks on every release run that each stage
reached its margin and that no endpoint that met a stage's margin fails at the
end.
