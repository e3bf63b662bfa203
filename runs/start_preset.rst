Start count
===========

Cause
-----

The bench check on commit d6850f7 passed every run but missed the bench's time
budget by a factor of three, and the partition's mutation check stayed below
its bar:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 108 s
           note: the runs took 116 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 1383 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The frames run took 81.3 s of the 116 s. It starts at chip 0 of frame 0, so a
user reaches frame 2 only 2.3 million cycles after the run's end, and four of
the partition's six survivors need exactly that. Each short run spent more than
400 chips waiting for its users' frame 0, because a job sent after the first
chip is on time only up to user chip 38,000 of the frame before.

Change
------

The RTL, frozen at 93ebf95, was changed after the freeze for this reason in
commit 76f0577. ``START_COUNT`` (top 0x05, partition 0x02) holds the chip and
frame that the first chip after a core reset takes, in the chip timer and in
each partition's slot engine. It resets to 0, which keeps the counts as they
were. Until its first ``chip_start`` a partition judges headers at chip 0 of
frame 0, as it did before, which the Interface document now states. The
partition's register is written through the ring crossing like ``OFFSET`` and
read only by core-domain logic, and its ports are unchanged.

The runs use it in two ways. The short runs write a start count 30 to 140 chips
ahead of their first user's boundary, in frame 0, 16, 32 or 2,032, and send their
first jobs before the stream, where they are judged at chip 0 of frame 0. The
frames run starts at chip 0 of frame 1, so its users regenerate in frames 1 and
2 and take their frame 3 jobs, and ``ring_refused`` crosses a frame wrap with a
user at offset 0. ``ring_refused`` reads back both registers before and after a
core reset, ``slot_update`` reads back writes with a chip beyond the frame, and
``core_reset`` reads ``START_COUNT`` and ``FRAME_COUNT`` after its resets and
writes a start count during a stream, which changes only the value read back.

Synthesis at c027cf6 (``make synth``) gives the partition 30,177 logic cells
and 183 clock gates, against 29,998 and 182 in the gate-1 run, and the top's
own logic 13,578 logic cells, against 13,261.

Results
-------

Cycles are the bench's own count. Other jobs shared the machine and moved a
run's time by up to 40% between repeats, so each time is the least of four: the
sign-off bench check and three runs of its bench binary, old and new one after
the other. The frames run after the change is taken from the bench check at
05f6ded, whose case differs from c027cf6 by one message and holds the same
number of cycles. At c027cf6 its four times were 92.1 s at best, on a busier
machine, and the bench check reported 125 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before (d6850f7)
     - Cycles after (c027cf6)
     - Seconds before
     - Seconds after
   * - ``workload``
     - 45,665
     - 35,897
     - 3.0
     - 2.5
   * - ``frames``
     - 1,194,220
     - 1,194,700
     - 81.3
     - 78.3
   * - ``messages``
     - 42,533
     - 31,025
     - 2.9
     - 2.4
   * - ``queue``
     - 44,309
     - 32,225
     - 2.9
     - 2.4
   * - ``late``
     - 36,185
     - 24,956
     - 2.4
     - 1.7
   * - ``core_reset``
     - 57,542
     - 45,909
     - 3.8
     - 3.5
   * - ``ring_reset``
     - 58,670
     - 43,601
     - 3.9
     - 3.2
   * - ``ring_refused``
     - 50,766
     - 44,393
     - 3.5
     - 3.1
   * - ``min_resets``
     - 87,016
     - 79,335
     - 6.3
     - 5.4
   * - ``slot_update``
     - 43,937
     - 31,905
     - 3.1
     - 2.3
   * - all ten
     - 1,660,843
     - 1,563,946
     - 113
     - 105

The nine short runs lost 21% of their cycles. What remains of them is mostly
configuration over the ring, which sends one packet at a time, and the reset
sweeps. The partition's mutation check now passes, see the Mutants run record.

Open
----

The 40-second budget is still missed, and the start count cannot close it. The
frames run keeps a whole frame because four of its checks need 38,400 chips
after a user's boundary:

- the eight passed users of partition 0 change from their first to their
  second frame's job, and a slot shows a job change only one frame after its
  first restart, because its code generator restarts once a frame and its
  working copy loads only at a boundary
- the release edge at user chip 16,600 and 16,645 and the held users' jobs at
  16,700, which count release steps every 2,048 chips from user chip 256
- the third frame's jobs at user chip 100, which fit or not by the release
  count that the first frame's job reached at user chip 38,399
- the finger moves at user chip 21,000, which take effect at the next boundary

At the measured speed of about 15,000 core cycles a second, the whole bench of
1.56 million cycles would need to run about 2.6 times faster to meet 40 s. The
Bench profile record gives the only means found so far: the kit's clock gate
model takes 43% of the run time, and an equivalent latch model ran the frames
run in 0.44 of the time, but the sign-off command supplies the kit's model. A
bench with fewer clock gates would cost cells in every partition.

The crossing check needs a routed database, and none has been built from this
RTL, so it was not run. The new registers are loaded from the core-side
address and data registers of the ring crossing, like ``OFFSET``, and no
``[[crossing]]`` entry was added. The routed databases of both levels predate
the change.
