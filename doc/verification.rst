Verification
============

The canceller is verified at the top level, ``ic_top``, by one self-checking
testbench (``tb/ic_top_tb.sv``) that plays case files against the RTL and the
netlists. The expected values in the case files come from a bit-exact reference
model of the Interface document, which knows nothing of the RTL's pipeline. The
model and the generator that writes the case files live in ``model/``, and the
case files in ``tests/cases/``. Both use the Python standard library only.

Reference model
---------------

``model/ic_model.py`` holds the state that the Interface document defines and
nothing else: the scheduler with its counters and stale bits, the user table,
each partition's descriptors, queue occupancy, soft buffer, written and working
slot copies and estimates, the ring registers, and the top's chip sum, pulse
filter and residual. It is driven one beat at a time. Beat 0 takes the start
count of the top and of every partition, and every even beat starts a chip, in
which each partition first loads the working copies of slots whose written user
is at its frame boundary and then regenerates every slot. The
residual of beat ``b`` is computed from ``f(b - 6)`` and the antenna sample of
beat ``b - D``.

A decoder message, a ring access or an estimate is applied to the model between
two beats. A message is judged with the latest chip that has started, which is
the chip whose user chip the on-time and release rules read, or with chip 0 of
frame 0 before the first chip. The model raises an error wherever the Interface
document leaves the outcome open (a header at user chip 38,000 or 38,001, soft
values that were never written, a user rewritten while an enabled slot names
it, a job taken before a stream that starts outside frame 0 or after the job's
boundary, a partition whose start count differs from the top's), so no such
case reaches a case file. The model also raises one for two cases that the
Interface document defines, so no run covers them: a passed job that is both
busy and short of queue space, and a slot enabled again that would add a
non-zero value before its restart.

Run the self-tests with ``python3 model/test_model.py``. They print one line
for each test and fail with a non-zero exit status.

.. list-table::
   :header-rows: 1

   * - Test
     - What it compares
   * - ``long_code_first_chips``
     - The first 25 chips of code 0, worked out by hand from the recursions
       (``c1`` is -1 for chips 0 to 23 and +1 at chip 24).
   * - ``long_code_against_registers``
     - ``c1`` and the quadrature code of five code numbers over a whole frame,
       against a second implementation that shifts 25-bit integers.
   * - ``ovsf_tree_and_orthogonality``
     - Every OVSF code at SF 64, 128 and 256 against the code tree, and their
       orthogonality.
   * - ``filter_impulse_response``
     - A single chip value through the sum and filter gives the 13 taps as typed
       from the Interface document, delayed by 6 beats.
   * - ``residual_saturation``
     - ``sat10`` at both limits and ``A`` at negative beats.
   * - ``regeneration_of_one_passed_finger``
     - One finger over 200 chips against the arithmetic written out term by
       term, including its silence before the first restart.
   * - ``scheduler_rule_order_and_stale_bits``
     - The order of the four rules, their counters, and the stale bit after a
       forwarded job, a late job and a passed first transmission.
   * - ``queue_release_edge``
     - A pending SF 64 passed job behind a running one is refused at user chip
       16,639 and taken at 16,640.
   * - ``start_count``
     - A start count of chip 38,390 in frame 16, with a write beyond the frame
       ignored and four frame bits kept in the partition, a job judged before
       the first chip, ``CHIP_COUNT`` and ``FRAME_COUNT`` after the wrap, and a
       partition whose start count differs from the top's.

Runs
----

Each run is one case file. The findings are those of the Design review
document. Beats are those of the file, and cycles are core cycles as the bench
counts them.

.. list-table::
   :header-rows: 1
   :widths: 12 52 10 10 10

   * - Run
     - What it covers
     - Finding
     - Beats
     - Cycles
   * - ``workload``
     - All 20 slots of all four partitions regenerate 20 users (failed and
       passed, SF 64 to 256, every HARQ process) from their frame 0. During
       that, a burst of 10 failed SF 64 messages (380 payload words) goes to
       partition 0 between ``MARK burst_begin`` and ``MARK burst_end``, into
       processes that no running job reads. Slots 4 to 7 of every partition
       belong to local user 6, and local user 4 runs at another offset. After
       a ``USER`` write of an unowned user, every failed user sends a late
       retransmission of its running process, which must be combined. Also
       the activity run for power. The stream starts 90 chips before the first
       user's frame 0, at chip 380 of frame 16, and every job and
       retransmission is judged before it. Every passed job has bit 0 set.
     - R5
     - 1,100
     - 35,897
   * - ``frames``
     - About one frame, from chip 0 of frame 1. Eight passed users of
       partition 0 regenerate at once while their frame 2 jobs arrive. Users at
       offsets 0, 440 to 740, 5,000, 11,264, 20,000, 30,000 and 38,399, each
       with a job change at its boundary, and SF changes between frames 1 and
       2. Four users with an SF 64 job running are each refused at user chip
       16,600 and taken at 16,645. Frame 3 jobs at user chip 100 fit exactly,
       fit only with the release count of an SF 128 job, or are refused, and
       user 1's own frame 3 job, judged after them, is taken. Fingers moved
       after their user's boundary keep their old delay through the global
       frame start.
       A failed SF 64 user in partitions 1 and 2 reads symbols from every
       soft bank over the frame, and a user without slots in each of
       partitions 1 to 3 holds an SF 64 passed job, so that its frame 1 job
       fits at user chip 16,700 only once entries have been released. These
       five users are configured during the stream, and partition 1's soft
       user takes a passed job with bit 0 set for its second frame.
       Every configuration register of every partition is read back right
       after the power-on reset and again at chip 24,000, where each must hold
       its reset value or its own last write.
       Every beat is compared near a boundary and one beat in 16 elsewhere.
     - R2, R3, R4
     - 78,840
     - 1,211,981
   * - ``messages``
     - Every forwarded message at SF 64. Over-long, short, bad-check, bad-SF,
       bad-OVSF, below-threshold, unowned and header-only messages between good
       ones, rule order when two rules fail, a message whose payload holds a
       valid header, and all counters. The stale bit after a first
       transmission dropped below threshold, after a passed first
       transmission, and after a ``USER`` write, each followed by a failing
       retransmission, and a control user whose retransmission is combined
       although another user's ``USER`` write comes between. At the end some
       counters of the top and of partitions 0 and 2 are cleared by a write
       and the top's count again. Every message up to the control user's is
       judged before the stream, which starts at chip 440.
     - R1, R4, S1
     - 1,270
     - 31,025
   * - ``queue``
     - A passed job that lacks region space is discarded and counted while the
       jobs behind it arrive on time. Users without slots take jobs and a
       stream of late soft payload without holding up the others. A job that
       fits exactly, and a busy job. The first jobs are judged before the
       stream, which starts at chip 420 of frame 32.
     - S2
     - 1,800
     - 32,225
   * - ``late``
     - A job taken at user chip 38,100 (late, silent), one at 37,940 (on time,
       judged at the reset count before the stream), one for a frame two ahead,
       a late failed job whose soft values a later on-time retransmission adds
       to, busy failed and passed jobs, and users without a job.
     - S3
     - 1,260
     - 24,956
   * - ``core_reset``
     - Three core resets in mid-traffic that cut a 39-word message after about
       12 and 25 words or just after its end, a beat at edge 2 (ignored) and one at edge 3
       (chip 0), the first decoder word pushed in the last reset cycle, and a
       clean restart configured during the stream. The top's drop counters
       and the late, busy and bad-slot counters of partition 0 count before
       the first reset, which must clear them. The first stream starts at chip
       420 of frame 16, and after the resets ``START_COUNT`` and
       ``FRAME_COUNT`` read 0. A start count written during the clean restart
       changes only the value read back.
     - R6, S4
     - 2,806
     - 45,909
   * - ``ring_reset``
     - Ring resets during the stream, with a packet in flight and with an
       access in the first ring cycle after. A ring reset in each ring cycle of
       a write, delays 0 to 27 at the top and 0 to 35 at partition 2, with the
       old or the new value accepted afterwards.
     - R7
     - 760
     - 43,601
   * - ``ring_refused``
     - Every writable register of the top and of partition 0, ``START_COUNT``
       included, is written and read back before a core reset of 4,000 cycles
       and reads its reset value after it. Writes
       and reads to the top and to partitions during that reset come back
       refused, and the writes retried afterwards take effect. Bad hop count
       and no-operation packets. The stream then starts 100 chips before a
       frame wrap, which is the boundary of a user at offset 0.
     - S5
     - 800
     - 44,393
   * - ``min_resets``
     - Random decoder words, messages, estimates and ring reads, then a ring
       reset of 3 ring cycles alone, a core reset of 16 cycles alone, both
       together, each followed by a clean restart compared bit for bit. A core
       reset of 16 cycles at every second ring cycle of a write, at the top and
       at partition 1. The first stream starts at chip 280.
     - resets
     - 3,800
     - 79,335
   * - ``slot_update``
     - Slot writes just before and just after a user's frame boundary, a move
       of a slot to another user, a delay change, a disable, a rewrite of the
       same values, and a write that names a user whose boundary comes later.
       Estimate updates between chips and words for slots above ``SLOTS``.
       Register reads of ignored writes (``OFFSET`` above 38,399,
       ``ALIGN_DELAY`` of 0, ``START_COUNT`` with a chip beyond the frame)
       and of unmapped top addresses. A user of
       partition 0 with nine fingers at full gain and estimate saturates that
       partition's chip sum in every chip, while a copy of it in partition 1
       with eight negated fingers brings the sum back to about 143. Until
       partition 1's estimates are loaded, the pulse filter's output exceeds
       the residual's range in both directions.
     - S6
     - 1,660
     - 31,905
   * - ``stale_write``
     - User 31 moves from partition 0 to each of the 24 local users of
       partitions 1 to 3, whose soft values an earlier, now unowned owner
       wrote. A late retransmission of zeros is swept over the ``USER`` write,
       which lands from 6 cycles after its header is taken to 8 cycles before,
       and held in the judge stage behind partition 0's full queue while the
       write lands, where its own old local user keeps a finger. A second
       retransmission of the same process follows each move and must be
       written plainly. A header-only first transmission dropped for its
       length is followed at once by a failed retransmission of its process.
     - S1
     - 720
     - 41,041

Case files
----------

Each bench run reads one text file, ``tests/cases/<run>.txt``, where ``<run>``
is the value of the ``+test=`` plusarg. The bench reads it with ``$fopen`` and
``$fscanf``, one whitespace-separated token at a time. The first line is
``# generated by model/gen_cases.py, do not edit``. A line that begins with
``#`` is a comment and the bench skips the rest of it.

Steps and time
~~~~~~~~~~~~~~

The file is a sequence of steps, each a number of ``core_clk`` cycles. The
lines that follow a step line, up to the next step line, are events of that
step. The cycles of a step are numbered from 0, and cycle ``o`` of a step is
the cycle whose inputs are sampled at the ``o``-th rising edge after the edge
that samples the step's cycle 0. The bench drives every input between edges,
so that a value driven in cycle ``o`` is sampled at its edge.

.. list-table:: Step lines
   :header-rows: 1

   * - Line
     - Length
     - Meaning
   * - ``B a0i a0q a1i a1q e0i e0q e1i e1q``
     - 15
     - One antenna beat, driven in cycle 0 with ``ant_valid`` high. The first
       four fields are the samples of ``ant_a0_i``, ``ant_a0_q``, ``ant_a1_i``
       and ``ant_a1_q``. The last four are the expected residual of this beat
       in the same order, or ``x`` where it is not compared.
   * - ``R <count>``
     - 15 each
     - ``count`` beats that repeat the samples of the latest ``B`` line, with
       residuals not compared. Events after it belong to its last beat.
   * - ``BX a0i a0q a1i a1q``
     - 1
     - A beat driven while the core is still in reset (at edge 2 or earlier).
       The design must ignore it, so it gets no residual and is not counted.
   * - ``IDLE <cycles>``
     - cycles
     - No beat.
   * - ``SYNC``
     - variable
     - No beat, until every queued ``DEC`` and ``EST`` word has been
       transferred and every ``RING`` packet has come back, then one more
       cycle. It takes no events.

Samples and residuals are 10-bit two's complement in three hex digits (``3ff``
is -1). Counts and cycle numbers are decimal, bit fields hex without a prefix.
Beats come in runs of consecutive ``B`` and ``R`` steps (a stream), which begin
after a core reset has ended and stop at the next core reset or at the end of
the file. ``IDLE``, ``BX`` and ``SYNC`` appear only outside a stream, because
the source must keep exactly 15 cycles between beats.

Events
~~~~~~

.. list-table:: Event lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``DEC <offset> <data>``
     - Push a 64-bit word (16 hex digits) into the decoder driver's queue in
       cycle ``offset`` of the step.
   * - ``EST <offset> <data>``
     - Push a 32-bit word (8 hex digits) into the estimate driver's queue in
       cycle ``offset`` of the step.
   * - ``RING <hop> <cmd> <addr> <data> <status> <expect>``
     - Queue a ring packet in cycle 0 of the step: hop count 0 to 7 and command
       0 to 3 (decimal), address (2 hex digits) and data (8 hex digits). The
       returned packet must carry ``status`` (decimal, or ``x``) and data
       ``expect``, which is 8 hex digits, two such values joined by ``/`` when
       either is right, or ``x``.
   * - ``RESET CORE <cycles> <offset>``
     - Drive ``core_rst_n`` low from cycle ``offset`` of the step for
       ``cycles`` core cycles.
   * - ``RESET RING <cycles> <offset>``
     - Drive ``ring_rst_n`` low from cycle ``offset`` of the step for
       ``cycles`` ring cycles.
   * - ``RESETP CORE <cycles> <delay>``, ``RESETP RING <cycles> <delay>``
     - Arm a reset on the next packet that the host sends. The reset is driven
       low just after the ring edge that comes ``delay`` ring cycles after the
       edge that samples byte 0 of that packet (``delay`` 0 asserts it right
       after byte 0 is sampled), for ``cycles`` cycles of its own clock.
   * - ``MARK <name> [<count>]``
     - A named point for the bench, in cycle 0 of the step.

An event offset is always less than the length of its step, and the events of a
step are listed in the order of their offsets. In one cycle the bench applies
resets before it pushes words and packets. The decoder and estimate drivers send
their queued words in order. Each driver drives ``valid`` high with the word at
the head of its queue from the cycle in which it was pushed on, whatever
``ready`` is, and moves to the next word after the edge that transfers it. The
ring host sends one queued packet at a time, starting with the first ring cycle
after the previous packet has come back, and compares each returned packet with
its ``RING`` line. The host never retries on its own: a refused packet is
retried by a later ``RING`` line.

Resets
~~~~~~

The bench drives no reset of its own, so every file begins with an ``IDLE``
step that carries ``RESET CORE`` and ``RESET RING``. With the reset driven low
from cycle ``o`` for ``n`` cycles, the first edge that samples it high is edge
1 at cycle ``o + n`` of the step, and the reset has ended at edge 3, cycle
``o + n + 2``. The generator places the first beat of the next stream there or
later, and places a ``BX`` step only at edge 2 or earlier. A ``RESET CORE`` in
a ``B`` step is never in cycle 0, where it would meet the beat.

At a core reset the bench empties the decoder and estimate queues of every
word not yet transferred and drops the expected residuals of beats whose
residual has not yet appeared. A word pushed while the core is in reset stays
queued and is transferred once ``dec_ready`` or ``est_ready`` rises, so a word
pushed in the last reset cycle tests the first transfer at edge 4. Ring packets
are not affected by a core reset. A packet that reaches a node whose core is
in reset comes back refused (status 2).

At a ring reset the host abandons the packet in flight, if any, without
checking it, and sends nothing until the reset has ended. The next queued
packet then starts at edge 3, the first ring cycle that takes it. Core traffic
is not affected.

A ``RESETP`` reset can come after its packet has returned, when ``delay`` is
longer than the round trip. The generator therefore follows every ``RESETP``
packet with ``SYNC`` and an ``IDLE`` step of ``4 * (delay + cycles + 8) + 80``
cycles before it queues the next packet, so that the reset has ended by then.
The only exceptions are short delays (5 ring cycles or less), which always fall
inside the packet.

Checks
~~~~~~

The bench counts the beats of ``B`` and ``R`` steps from 0 after each core
reset, and matches the ``n``-th ``res_valid`` after the reset with beat
``n``. It compares the four residual samples with the fields that are not
``x``, and checks that every residual appears between 20 and 40 cycles after
its beat, with the same latency throughout. No ``res_valid`` may appear without
a beat. At the end of the file the bench waits until every expected residual
has appeared and every queue is empty, with a watchdog, and then prints
``BENCH PASS`` if nothing failed.

A returned ring packet carries the command and address of the packet that was
sent, and a hop count 5 less (modulo 8), because each of the five nodes
subtracts 1. For a read that is done (status 1) the data bytes hold the register
value. Every other packet comes back with the data bytes that were sent, so
``expect`` is the sent data there.

Throughput figure
~~~~~~~~~~~~~~~~~

In the workload run, ``MARK burst_begin <count>`` precedes and ``MARK
burst_end`` follows the ``DEC`` lines of a burst of failed messages to one
partition. The burst begins with a header and ends with a payload word, and
``count`` is its number of payload words. The bench notes the cycles in which
the second word (the first payload word) and the last word of the burst are
transferred at ``dec_``, and prints ``FIGURE combine_cycles X`` with ``X`` the
difference divided by ``count - 1``. Every slot of every partition regenerates
during the burst.

Generating the cases
--------------------

Write every case file with ``python3 model/gen_cases.py``, or name the runs to
write only those. The frames run takes about 20 seconds, the others a second or
two each. ``python3 model/gen_cases.py --check`` writes nothing, compares what
it would write with the committed files, and fails if any differs. The case
files are committed together with the generator that wrote them.

Several times in a run are not fixed by the Interface document: when a header
is judged by its partition, when a ring access reaches its register, and where
a chip starts inside a partition. The generator gives each such event a window
from its earliest to its latest possible time and runs the model three times,
with every event at the start of its window, at the end, and at random points
in between (in the order of its queue). A beat or a ring result that differs
between the three is an error, so every compared value holds for any time in
the windows. Only the random phases of ``min_resets`` turn such values into
``x``.

The windows rest on the following bounds, which the RTL must meet for the
expected values to hold.

.. list-table::
   :header-rows: 1

   * - Event
     - Earliest
     - Latest
   * - Decoder word accepted
     - when pushed, one word a cycle, from edge 4 after a core reset
     - 2 cycles for each word queued ahead of it and for itself
   * - Header judged by scheduler and partition
     - 30 cycles before its word is accepted
     - 100 cycles after the latest acceptance of its message's last word
   * - Ring access at its register
     - 10 cycles before the host starts the packet
     - 64 ring cycles (256 core cycles) after the packet starts
   * - Estimate applied
     - the chip after the even beat in whose cycles 1 to 7 it was pushed
     - the same chip

The 30 cycles cover a header that, by the Interface document, may be judged as
in the chip before the one in which it was accepted. The generator keeps ring
accesses at least 40 cycles away from either edge of a core reset and sends a
partition at most one estimate word every two chips, so that the rules below
never depend on the bounds. Words for slots of ``SLOTS`` or more are paced the
same way, so no run shows that such a word uses up its chip. The generator
sends a job either after the first chip of a stream or before the stream, with
a ``SYNC`` between the job and the first beat, so that the job is judged at the
reset count whatever its window.

Decisions where the Interface leaves a choice
---------------------------------------------

The model follows these rules, and the RTL must match them wherever a run
relies on them.

* Between user chip 0 and 255 of frame ``n``, the job of frame ``n - 1`` keeps
  the release count it had at user chip 38,399, and frees the rest at user
  chip 256.
* Jobs are sent before a stream only when every node's start count names
  frame 0 (modulo 16) and a chip at or before the boundary of each user that
  takes such a job. The frames run starts in frame 1 and sends its jobs after
  the first chip.
* The same ``START_COUNT`` is written to the top and to every partition before
  a stream. A write during a stream, and a write with a chip beyond the frame,
  are read back to show that they change no count.
* ``CODE``, ``OFFSET`` and ``GAIN`` are written only while no written or
  working slot copy that is enabled names the user.
* ``ALIGN_DELAY`` is written only before a stream starts. A stream configured
  after a core reset keeps the reset value 1.
* ``ALIGN_DELAY`` takes bits 8:0 and ignores a value of 0 there. ``OFFSET``
  takes bits 15:0 and ignores a value above 38,399. ``SLOT[s]`` for ``s`` of
  ``SLOTS`` or more is unmapped.
* ``CHIP_COUNT`` is compared only after a stream has stopped, where it holds
  the last chip started. ``FRAME_COUNT`` is also compared during a stream,
  where no frame boundary falls within the access's window.

Coverage and mutants
--------------------

The sign-off command's coverage and mutation checks play the same eleven runs.
Both levels reach more than 99% of lines and 98% of branches. The points left
over are a scan-only reset bypass, a packet broken off mid-way, an estimate word
that arrives in its apply cycle and a symbol fetch still pending one chip after
its request, which no input reaches. They are proposed for exclusion in the
Coverage run record. Mutants that no run of the bench's length can show are
listed with their reasons in the Mutants run record.

Fixed latencies
---------------

The two fixed-latency paths of the Specification document, section Pipeline
and latency, are timed by a check of their own. The sign-off bench also runs
against the netlists and may not reach inside the design, so the check lives in
``tb/latency_check.sv``, which is bound into ``ic_top_tb`` only for this RTL
build. It follows every sample from the partition output registers to the pulse
filter's input register, and from each alignment SRAM read to the residual
pins, and compares the values on the way. Each path must take exactly 3 cycles.

Run it with ``bash scripts/latency.sh``, optionally followed by a build folder
(``build/latency`` by default). The script builds the RTL bench with the check
in Verilator, plays the eleven runs above, and prints one ``latency:`` line for
each, with the cycles and the number of samples timed on both paths. It ends
with ``LATENCY PASS`` or ``LATENCY FAIL``. To check another copy of the RTL,
set ``RTL_ROOT`` to its root. The sign-off script and CI run the check after the
four-state check, and it takes about 75 s on two threads (latency-1).

Run time
--------

Each gated clock is a clock domain of its own in Verilator, and the clock gate
cell's model is evaluated on every core edge, so the bench's speed follows the
number of clock gates more than the traffic (see the Bench profile and Table
gates for the bench time run records). Other jobs on the machine move a run's
time by up to 40%. The times below are the wall times of run bench-8 on commit
852556e, which ran beside the flow of both levels at a load average of about
12 on 15 cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - ``workload``
     - 0.9
   * - ``frames``
     - 25.6
   * - ``messages``
     - 0.5
   * - ``queue``
     - 0.5
   * - ``late``
     - 0.7
   * - ``core_reset``
     - 0.7
   * - ``ring_reset``
     - 1.6
   * - ``ring_refused``
     - 1.2
   * - ``min_resets``
     - 1.2
   * - ``slot_update``
     - 0.8
   * - all ten
     - 33.6

The ``stale_write`` run was added later and takes 0.5 to 1.1 s (run stale-2).

The 40-second budget of the bench check is met: the sign-off runs of release-5
took 23.8 s (``ic_top``) and 34.4 s (``ic_regen``) beside their other checks.
The short runs send their first jobs before the stream and start it shortly
before their users' frame 0, so what remains of them is mostly configuration
over the ring and the reset sweeps. The frames run keeps a whole frame of
1,211,981 cycles, because a job change, a release edge in mid-frame, the
release count at the end of a frame and a finger move all need 38,400 chips
after a user's boundary.
