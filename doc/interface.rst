Interface
=========

This is what you see at the pins and registers of the canceller, and what the
regenerated and residual streams must contain. It is complete enough to write a
reference model and a testbench from. The block runs on ``core_clk``
(115.2 MHz, 30 cycles a chip) except the register ring on ``ring_clk``
(28.8 MHz). The two clocks are asynchronous.

Timing base
-----------

Antenna samples arrive as one beat (``ant_valid`` high for one cycle, both
antennas, I and Q) every 15 cycles. Beats are numbered from 0, the first beat
after a core reset has ended. Beat ``b`` belongs to chip ``b div 2`` of the
stream, and every even beat starts a chip. The source must keep exactly 15
cycles between beats.

The first chip of the stream is chip ``c0`` of frame ``f0``, the start count
held in ``START_COUNT``, which a core reset sets to chip 0 of frame 0. Chip
``c`` of the stream is global chip ``(c0 + c) mod 38400`` of frame
``f0 + (c0 + c) div 38400``. You can start a stream close to a frame boundary
or in a later frame by writing the start count before the first beat, as
described under Top registers.

Each user ``u`` has a frame offset ``offset[u]`` (0 to 38,399 chips). Its user
chip in global chip ``g`` (0 to 38,399) is

.. code-block:: text

   uc = (g - offset[u]) mod 38400

and its user frame is the global frame number, less one while ``g < offset[u]``.
A user's frame boundary is the chip in which ``uc`` is 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     -
     - core clock, ring clock
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     - resets, asserted low and asynchronously
   * - ``ant_valid``
     - in
     - 1
     - core
     - antenna beat strobe
   * - ``ant_a0_i``, ``ant_a0_q``, ``ant_a1_i``, ``ant_a1_q``
     - in
     - 10 each
     - core
     - antenna samples, two's complement
   * - ``res_valid``
     - out
     - 1
     - core
     - residual beat strobe
   * - ``res_a0_i``, ``res_a0_q``, ``res_a1_i``, ``res_a1_q``
     - out
     - 10 each
     - core
     - residual samples, two's complement
   * - ``dec_valid``, ``dec_data``, ``dec_ready``
     - in, in, out
     - 1, 64, 1
     - core
     - decoder link
   * - ``est_valid``, ``est_data``, ``est_ready``
     - in, in, out
     - 1, 32, 1
     - core
     - channel-estimate link
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - register ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     -
     - scan chains: bits 0 and 1 on ``core_clk``, bit 2 on ``ring_clk``

``dec_`` and ``est_`` are valid/ready links: a word is transferred in every
cycle in which valid and ready are both high, and ``valid`` must not depend on
``ready``. ``ant_`` and ``ring_in_`` have no ready, so they are only driven
while the logic behind them is out of reset. ``scan_out`` is tied low in the
RTL and becomes the chain outputs when scan is inserted.

Partition ports (``ic_regen``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - as at the top
   * - ``job_valid``, ``job_data``
     - in
     - 1, 64
     - job link from the scheduler
   * - ``job_afull``
     - out
     - 1
     - job input buffer almost full
   * - ``est_valid``, ``est_data``
     - in
     - 1, 32
     - channel estimates for this partition
   * - ``chip_start``, ``frame_start``
     - in
     - 1 each
     - chip and frame strobes from the chip timer
   * - ``strm_valid``
     - out
     - 1
     - one strobe a chip
   * - ``strm_a0_i``, ``strm_a0_q``, ``strm_a1_i``, ``strm_a1_q``
     - out
     - 16 each
     - regenerated chip-rate stream, two's complement
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 8, 1, 8
     - register ring
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - as at the top

Every partition input and output is registered inside the partition. The four
copies are identical and get no parameter.

``chip_start`` is high for one cycle to start each chip, and ``frame_start`` is
high with it when the chip is chip 0 of a frame. The partition counts its own
global chip and frame (modulo 16) from these strobes. From a core reset until
its first ``chip_start`` the count stands at chip 0 of frame 0. The first
``chip_start`` loads the partition's own ``START_COUNT``, and every
``frame_start`` starts chip 0 of the next frame. The chip timer sends
``frame_start`` with the first chip only when the start count's chip is 0, so a
partition whose ``START_COUNT`` equals the top's counts the same chips as the
top. ``strm_valid`` is high for one cycle once a
chip, a fixed number of cycles after ``chip_start``, and carries the partition's
sum for the chip that the ``chip_start`` started. The chip timer sends
``chip_start`` and ``frame_start`` through pipelines of equal depth, so the
four streams reach the top's sum in the same cycle.

``job_afull`` is asserted while the partition's job input buffer holds 8 or
more words. The buffer holds 16 words, so up to 8 words may arrive after
``job_afull`` rises without loss. The scheduler sends no word to a partition
while its registered copy of ``job_afull`` is high, and sends payload words to
one partition at most once every two cycles. Headers may use the cycles in
between.

Decoder link
------------

The decoder sends one message for each user and HARQ process of a TTI: a header
word, then exactly the number of payload words that the header gives.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 63:56
     - check
     - must be ``0xC5``
   * - 55:51
     - user
     - 0 to 31
   * - 50:49
     - process
     - HARQ process 0 to 3
   * - 48:41
     - metric
     - E-DPCCH detection metric, unsigned
   * - 40
     - crc_ok
     - 1 when the process passed its CRC
   * - 39
     - new_data
     - new-data flag of the transmission
   * - 38:37
     - sf
     - 0 for SF 64, 1 for SF 128, 2 for SF 256 (3 is invalid)
   * - 36:29
     - ovsf
     - OVSF code index, less than the spreading factor
   * - 28:23
     - words
     - payload word count
   * - 22:19
     - frame
     - user frame number, modulo 16, in which the job is to be regenerated
   * - 18:0
     - reserved
     - sent as 0, ignored

A TTI at spreading factor SF carries ``N = 38400 / SF`` coded bits (600, 300 or
150). A failed process sends its soft values, 16 to a word: soft value ``n``
lies in word ``n div 16``, bits ``4*(n mod 16)+3`` to ``4*(n mod 16)``, as a
4-bit two's complement number (positive for a 0 bit). A passed process sends
its re-encoded bits, 64 to a word: bit ``n`` lies in word ``n div 64``, bit
``n mod 64``. Unused bits of the last word are 0. The word count must be exactly
the count for the spreading factor:

.. list-table::
   :header-rows: 1

   * - SF
     - Coded bits
     - Words, failed
     - Words, passed
   * - 64
     - 600
     - 38
     - 10
   * - 128
     - 300
     - 19
     - 5
   * - 256
     - 150
     - 10
     - 3

Framing rests on the word count alone. The word after the last payload word is
always taken as a header, whatever the header's other fields hold. After a core
reset has ended, the first word accepted is a header, so the decoder must drop
the rest of a message that a core reset interrupted and start again with a
header.

Scheduling
----------

The cancel scheduler judges each header in this order and drops the message,
payload included, at the first rule that fails. Each dropped message counts
once, in the counter of that rule.

.. list-table::
   :header-rows: 1

   * - Order
     - Rule
     - Counter
   * - 1
     - check is ``0xC5``, sf is not 3, ovsf is less than the spreading factor
     - ``CNT_CHECK``
   * - 2
     - the user is owned (``USER[u]`` enable set)
     - ``CNT_UNOWNED``
   * - 3
     - the word count matches the table above
     - ``CNT_LENGTH``
   * - 4
     - metric is at least ``THRESHOLD``
     - ``CNT_THRESHOLD``

A message that passes all four is forwarded whole to the owning partition as a
job. The job header is the decoder header with the user field replaced by the
local user number (bits 55:54 zero, bits 53:51 the local user) and, where the
stale rule applies, the new-data flag set.

The scheduler keeps a stale bit for each user and process. All are set by a
core reset, and a write to ``USER[u]`` sets the four of user ``u``. A message
with ``new_data`` set that is not forwarded as a failed job sets the bit of its
user and process, unless it was dropped by rule 1 (its fields cannot be
trusted) or rule 2. That covers a first transmission dropped for its length or
metric, and a passed one, whose bits never reach the soft buffer. A failed job
that is forwarded while its bit is set goes out with ``new_data`` set, so its
soft values are written plainly, and clears the bit.

A header of user ``u`` that the scheduler judges after a write to ``USER[u]``
has landed is routed by the new value. One that is being judged when the write
lands is routed by the old value and takes its new-data flag from its bit as
the earlier messages left it, and its clear of the bit does not undo the
write. In either case the first failed job that is routed by the new value goes
out with ``new_data`` set. So a retransmission is never added to the soft
values of another packet, of a reset or of another partition, as long as every
header keeps to the Decoder link table. A header that breaks rule 1 is a
decoder fault, after which the next retransmission of its user and process may
be combined with the previous packet.

The decoder link accepts at most one word a cycle for all four partitions. Each
partition has its own queue in the scheduler. ``dec_ready`` falls when the
queue of the partition that the current message goes to is full, so one busy
partition can hold up the others for as long as its queue drains (one payload
word every two cycles).

Partition job handling
----------------------

In this section the user is the local user ``u`` (0 to 7) of the partition.

**Soft combining.** Every failed job is combined into the soft buffer, whether
or not it is regenerated. Word ``w`` of the payload updates soft-buffer word
``(u*4 + process)*48 + w``. With ``new_data`` set, the word is written as it
came. Otherwise each of its 16 soft values is added to the stored value and
the sum is saturated to -8 and +7. Combining takes one payload word every two
cycles. The soft values of a process stay until they are overwritten, so they
are unknown after power-up until a job with ``new_data`` writes them.

**Descriptors.** A job is on time when its header is judged while the user's
frame is ``frame - 1`` (modulo 16) and the user chip is below 38,000. Each user
holds one descriptor for each of frames ``n - 1``, ``n`` and ``n + 1``, where
``n`` is its current frame. The descriptor of frame ``n + 1`` is the one
pending job. An on-time job fills it unless it is already filled, and a second
job for the same frame counts in ``CNT_BUSY`` and leaves the first in place.
A job that is not on time, late or early, counts in ``CNT_LATE``. A job is
judged late first, then busy, then short of queue space, and counts in one
counter only. A failed job that is late or busy is still combined. A passed job
that is late or busy is discarded.

**Regeneration queue.** The queue holds 32 entries of 32 bits for each user. A
passed job's word ``w`` becomes entries ``2w`` (bits 31:0) and ``2w + 1``
(bits 63:32) from the user's write position on, modulo 32, so bit ``n`` lies in
entry ``n div 32`` of the job. A job of ``W`` words needs ``2W`` free entries
when its header is judged. If it does not get them, it is discarded whole and
counted in ``CNT_QUEUE_FULL``, and the link is never held up. Entries are
freed as the latest possible finger passes them. At user chip ``uc`` of frame
``n``, the job of frame ``n`` has released its first

.. code-block:: text

   released = max(0, uc - 256) div (32 * SF)

entries, and the job of frame ``n - 1`` releases all of its entries at user
chip 256. User chip 256 and every ``32 * SF`` chips after it are the user's
release chips. A pending SF 64 passed job (20 entries) behind a running SF 64
passed job therefore always fits from user chip 16,640 on, and any job fits
once the user has no running passed job.

**Job switching.** Finger ``s`` of user ``u`` with delay ``d`` uses the job of
frame ``n`` from user chip ``d`` of frame ``n`` to user chip ``d - 1`` of frame
``n + 1``. Its position in the job is the slot chip ``k = (uc - d) mod 38400``,
so it restarts its long code and takes symbol 0 of the new job where ``k`` is 0.
A finger whose frame has no job adds zero for that frame, so the fingers of a
user that the scheduler skipped fall silent.

**When a header is judged.** The partition judges a header a few cycles after
``dec_`` accepts it, and later when queued payload holds it back. A header is
accepted in chip ``c`` when ``dec_`` accepts it in the cycle of the beat that
starts chip ``c`` or in one of the 29 cycles after it. The 30 cycles before the
first beat of a stream count as the chip before its first chip. A header
accepted in one of the chips below, or in the chip just before such a chip,
may be judged before or after the change that the chip brings:

* a frame boundary of its user,
* user chip 38,000 of its user,
* a release chip of its user,
* the first chip of a stream.

A header accepted in any other chip is judged as in that chip.

**Jobs before the first chip.** A header accepted more than 30 cycles before
the first beat of a stream is judged at the count that a core reset sets, chip 0
of frame 0. A user with an offset of 401 or more is then at user chip
``38400 - offset`` of frame -1, so its job for frame 0 is on time, and a user
at offset 0 can take its job for frame 1. Such a job is regenerated as the job
of the frame that it names only when the stream starts in frame 0 (modulo 16)
at a chip no later than the user's boundary of that frame. Otherwise the
outcome is not specified, and you must send jobs only after the first chip.

Slot configuration
------------------

Each slot ``s`` (0 to ``SLOTS - 1``) has a written configuration (``SLOT[s]``:
enable, user, delay of 0 to 255 chips) and a working copy that the regenerator
uses. The working copy is loaded from the written one at the frame boundary of
the written user, before any finger restarts in that chip. A write therefore
takes effect at the next frame boundary of the user it names, never in the
middle of a frame. When the working user or delay changes, the slot adds zero
from that boundary until its first restart (``k = 0``), because its code
generator has no valid state before then. A change of the enable bit alone
keeps the code generator running, so a slot enabled again with the same user
and delay contributes at once. Rewriting the same values changes nothing. A
disabled slot adds zero.

Write a user's ``CODE``, ``OFFSET`` and ``GAIN`` while no enabled slot names
that user. They take effect at once. Write ``OFFSET`` only while the user also
holds no job, because the queue releases entries and the descriptors move on as
the user chip passes each release chip and 0, and a changed offset can step
over them.

Channel estimates
-----------------

.. list-table:: Estimate word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - partition (0 to 3)
   * - 29:25
     - slot
   * - 24
     - antenna
   * - 23:12
     - ``h_i``, two's complement
   * - 11:0
     - ``h_q``, two's complement

The top routes each word to the partition it names. A partition applies at most
one estimate a chip, at the start of the chip, and words for one partition
apply in the order accepted. A word accepted at ``est_`` in the cycle of the
beat that starts chip ``c``, or in one of the 29 cycles before it, applies from
chip ``c`` on when no earlier word for that partition is still waiting. For
chip 0 this holds for any cycle before the first beat. A word that waits behind
earlier words for its partition applies in the chip after the previous one's.
``est_ready`` is low while any partition has two or more words waiting, so a
burst to one partition holds up the link for every partition for at most two
chips. A word for a slot at or above ``SLOTS`` is dropped and counted in the
partition's ``CNT_BAD_SLOT``, and uses up its chip like a word that applies.
Estimates reset to 0.

Regeneration arithmetic
-----------------------

In each chip the partition computes, for every slot, a complex contribution per
antenna and sums them. All arithmetic is two's complement and exact unless a
shift or saturation is named.

**Symbol.** With ``k`` the slot chip and ``SF`` the job's spreading factor, the
symbol index is ``m = k div SF`` and the chip within the symbol is
``j = k mod SF``. For a failed job the amplitude ``a`` is soft value ``m`` of
the job's process in the soft buffer, as read during symbol ``m - 1`` (soft
value 0 as it stands at the restart). A job combined into a process that a
finger regenerates therefore shows from the second symbol boundary after it at
the latest. For a passed job ``a`` is +8 for bit 0 and -8 for bit 1.

**OVSF code.** With ``L = log2(SF)`` and ``r`` the job's OVSF index with its
``L`` bits reversed, the code chip ``o`` is +1 when ``j AND r`` has an even
number of ones, else -1.

**Long scrambling code.** The uplink long code of 3GPP TS 25.213 section 4.3.2.2,
with the user's 24-bit code number. Two 25-bit sequences start at the restart
(``k = 0``) from ``x = {1, code[23:0]}`` (``x(24) = 1``, ``x(i) = code[i]``)
and ``y`` all ones, and step once a chip:

.. code-block:: text

   x(i+25) = x(i+3) xor x(i)
   y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i)
   z1(i)   = x(i) xor y(i)
   z2(i)   = x(i+4) xor x(i+7) xor x(i+18) xor y(i+4) xor y(i+6) xor y(i+17)

Bit value 0 maps to +1 and 1 to -1, giving ``c1(k)`` from ``z1(k)`` and
``c2(k)`` from ``z2(k)``. The complex code is
``c1(k) * (1 + j * (-1)^k * c2(2*(k div 2)))``.

**Spreading and gain.** With ``G`` the user's gain (0 to 255):

.. code-block:: text

   p   = a * o * c1(k)
   q   = p * (-1)^k * c2(2*(k div 2))
   t_i = p * G
   t_q = q * G

**Weighting.** For each antenna with the slot's estimate ``(h_i, h_q)``:

.. code-block:: text

   y_i = t_i * h_i - t_q * h_q
   y_q = t_i * h_q + t_q * h_i

**Chip sum.** ``S_i`` and ``S_q`` are the sums of ``y_i`` and ``y_q`` over
every slot that contributes in the chip, for each antenna. The stream carries
``sat16(S >> 10)``, where ``>>`` is an arithmetic shift (rounding toward minus
infinity) and ``sat16`` clamps to -32,768 and 32,767. A slot contributes when it
is enabled, its code generator has restarted since its working user or delay
last changed, and its frame has a job. A partition's stream is 0 for every chip
before its first ``chip_start``.

Top datapath
------------

For chip ``c``, ``x(c)`` is the sum of the four partitions' stream values for
that chip (per antenna, I and Q), and ``x(c) = 0`` for chips before the first
beat. The chip pulse filter interpolates it to two samples a chip:

.. code-block:: text

   xu(2c) = x(c)
   xu(2c+1) = 0
   f(b) = sum over t = 0..12 of h(t) * xu(b - t)
   h = -9, 19, 12, -43, -14, 151, 256, 151, -14, -43, 12, 19, -9

These are a root-raised cosine of roll-off 0.22 at two samples a chip, scaled
to 256 at the centre and rounded. ``xu`` is 0 at negative indices.

The residual of beat ``b`` is, for each antenna, I and Q,

.. code-block:: text

   r(b) = sat10(A(b - D) - (f(b - 6) >> 8))

where ``A(b)`` is the antenna sample of beat ``b``, ``D`` the alignment delay
(``ALIGN_DELAY``), ``A`` is 0 at negative indices, ``f`` is 0 at negative
indices and ``sat10`` clamps to -512 and 511. The top drives one residual beat
(``res_valid`` high for one cycle) for every antenna beat, in order, between 20
and 40 cycles after the antenna beat. The latency is fixed.

Register ring
-------------

The ring runs on ``ring_clk``. It starts at the top's ``ring_in_`` pins,
passes the top's node (hop 0) and then partitions P0 to P3 (hops 1 to 4), and
leaves at ``ring_out_``. A packet is six bytes on consecutive cycles with
``valid`` high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7:6
     - command: 1 read, 2 write, 0 and 3 no operation
   * - 0
     - 5:3
     - status: 0 when sent, set by the target
   * - 0
     - 2:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 7:0
     - data, most significant byte first

Every node subtracts 1 from the hop count (modulo 8) of each packet that it
passes on. A node that receives a hop count of 0 is the target. Other nodes pass
every byte on one ring cycle later. The target holds the packet, performs the
access in the core clock domain, and sends the packet on with the status and,
for a read, the register value in the data bytes. The host must send one
packet at a time and wait until it has come back at ``ring_out_`` before the
next. A packet returns within 64 ring cycles, unless a core reset delays the
access at its target.

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - no node took the packet (bad hop count) or a no-operation command
   * - 1
     - done (a write to a read-only or unmapped address is ignored, and an
       unmapped read returns 0)
   * - 2
     - refused, because the target's core domain is in reset or its crossing
       is still busy. Nothing was changed, and the host retries.

At every node, bits that a register does not name read 0, and writes to them
are ignored.

The crossing between the ring and the core domain uses two-flop synchronizers
and a request and acknowledge handshake. The held address and data have no
reset, so a ring reset in the middle of an access clears only the request. The
access is then done whole or not at all, and a register reads either the old or
the new value. A core reset during an access delays it until the core domain
is out of reset.

Top registers (hop 0)
---------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - ``ID``
     - 31:0
     - ``0x1C40_0001``
     - read
   * - 0x01
     - ``THRESHOLD``
     - 7:0
     - 0
     - read, write
   * - 0x02
     - ``ALIGN_DELAY``
     - 8:0
     - 1
     - read, write (a write of 0 is ignored)
   * - 0x03
     - ``CHIP_COUNT``
     - 15:0
     - 0
     - read, chip within the frame of the latest chip started
   * - 0x04
     - ``FRAME_COUNT``
     - 11:0
     - 0
     - read, frame of the latest chip started
   * - 0x05
     - ``START_COUNT``
     - 27:16 frame, 15:0 chip
     - 0
     - read, write (a chip above 38,399 ignores the write)
   * - 0x08
     - ``CNT_CHECK``
     - 15:0
     - 0
     - read, write clears
   * - 0x09
     - ``CNT_UNOWNED``
     - 15:0
     - 0
     - read, write clears
   * - 0x0A
     - ``CNT_LENGTH``
     - 15:0
     - 0
     - read, write clears
   * - 0x0B
     - ``CNT_THRESHOLD``
     - 15:0
     - 0
     - read, write clears
   * - 0x20 + u
     - ``USER[u]``, u = 0 to 31
     - 5 enable, 4:3 partition, 2:0 local user
     - 0
     - read, write (sets the user's four stale bits)

Counters saturate at 65,535. An event in the cycle of a clearing write is
counted after the clear, so the counter reads 1. Two owned users must never
name the same partition and local user.

``START_COUNT`` holds the chip and frame that the first chip after a core reset
takes, in the top's ``CHIP_COUNT`` and ``FRAME_COUNT`` and, through each
partition's own ``START_COUNT``, in the partitions. To start a stream at
another count, write the same value to the top and to every partition after the
core reset has ended, and wait until the packets have returned before you send
the first beat. The counts read the start count only at their first chip, so a
write sent after the first chip has started changes only the value read back.
The outcome of a write that is still in flight at the first beat is not
specified, and neither is the stream of a partition whose ``START_COUNT``
differs from the top's.

Partition registers (hops 1 to 4)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - ``ID``
     - 31:0
     - ``0x1C40_0002``
     - read
   * - 0x01
     - ``SLOT_COUNT``
     - 7:0
     - ``SLOTS``
     - read
   * - 0x02
     - ``START_COUNT``
     - 19:16 frame (modulo 16), 15:0 chip
     - 0
     - read, write (a chip above 38,399 ignores the write)
   * - 0x08
     - ``CNT_LATE``
     - 15:0
     - 0
     - read, write clears
   * - 0x09
     - ``CNT_QUEUE_FULL``
     - 15:0
     - 0
     - read, write clears
   * - 0x0A
     - ``CNT_BUSY``
     - 15:0
     - 0
     - read, write clears
   * - 0x0B
     - ``CNT_BAD_SLOT``
     - 15:0
     - 0
     - read, write clears
   * - 0x10 + u
     - ``CODE[u]``, u = 0 to 7
     - 23:0
     - 0
     - read, write
   * - 0x18 + u
     - ``OFFSET[u]``
     - 15:0
     - 0
     - read, write (a value above 38,399 is ignored)
   * - 0x20 + u
     - ``GAIN[u]``
     - 7:0
     - 0
     - read, write
   * - 0x40 + s
     - ``SLOT[s]``, s below ``SLOTS``
     - 16 enable, 10:8 user, 7:0 delay
     - 0
     - read, write (reads return the written copy)

A clearing write of a partition counter wins over an event in the same cycle,
which is lost, so the counter reads 0.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in each level. Count the rising edges of the
reset's clock from the first one at which the reset pin is sampled high as edge
1. The reset has ended at edge 3: a beat on ``ant_valid`` or a byte on
``ring_in_valid`` sampled at edge 3 or later is taken, and one sampled at edge 2
or earlier is ignored. ``dec_ready`` and ``est_ready`` rise after edge 3, so
the first word that those links can transfer is sampled at edge 4.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles (138.9 ns), so the ring side samples it on at
       least three ring edges
     - every core register: chip timer, scheduler queues, descriptors, soft
       combining, ring registers (their reset values), counters, stale bits
       (all set). The soft buffer and queue contents stay. ``START_COUNT``
       returns to 0 at every level, so the next stream starts at chip 0 of
       frame 0 unless you write it again before the first beat. The antenna
       source must restart at the chip that the start count names, and the
       decoder must restart with a header.
   * - ``ring_rst_n`` alone
     - 3 ``ring_clk`` cycles (104.2 ns)
     - ring node state and any request in flight. A packet on the ring is lost
       and the host sends it again. Core registers keep their values, including
       ``START_COUNT`` and the chip and frame counts.

While one domain is in reset the other keeps working. A ring access that
reaches a node whose core domain is in reset is refused (status 2).
