Design review
=============

The plan of the canceller was reviewed against the requirements before design
work began. Each reading worked concrete cases through the plan step by step and
recomputed its budgets, and only faults shown by a failing case were kept.
Findings R1 to R11 came from that review, and S1 to S6 from a second reading of
the plan and the requirements. Every fix is now part of the Specification and
the Interface document.

A finding is serious when the block gives a wrong output, stalls or loses data
in a case that it must handle, and minor when it costs only margin or layout
room. The covering runs are the testbench runs of the Verification document and
the implementation runs recorded in ``runs/``. The status names the run that was
seen to pass at ``SLOTS`` = 20, or what is still open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 15 10

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - serious
     - A soft region held 768 values while the plan allowed symbols of 4 chips.
       A failed user at SF 32 sends 1,200 values (75 words) and overwrites the
       next process's region. One passed user at SF 4 needs 9,600 bits, more
       than the whole queue.
     - The supported traffic follows from the memories: 10 ms TTI, four HARQ
       processes, one E-DPDCH code at SF 64 to 256, at most 600 coded bits. A
       message whose word count does not match its spreading factor is dropped
       and counted.
     - messages
     - passes (messages)
   * - R2
     - serious
     - The queue was one FIFO. Seven passed users switching at one frame
       boundary left user 6's first bits behind about 150 entries of users 0 to
       5, so users 1 to 6 were rebuilt late or not at all, and the next frame's
       jobs filled the queue and stopped the decoder link.
     - Eight queue regions of 32 entries, one a user, each with its own
       pointers and an early full flag (since replaced by the release rule of
       S2). Descriptors in flops, one pending job a user.
     - frames
     - passes (frames)
   * - R3
     - serious
     - Jobs switched at the global frame boundary, but every user's frame
       starts at its own DPCH offset plus T0. A user with an offset of 11,264
       chips was rebuilt from the wrong TTI for 29% of every frame and added
       interference instead of removing it.
     - A frame offset for each user, written over the ring. Each finger
       switches job and restarts its long code at its user's boundary plus its
       delay, and the old job stays until the latest finger has passed. The
       chip and frame counts can be read over the ring.
     - frames, which starts in frame 1 and has users at offsets from 0 to
       38,399
     - passes (frames)
   * - R4
     - serious
     - The header had no length, spreading factor or check. A 30-word message
       taken as 48 swallowed the next header and framing never recovered. An
       E-TFC change from SF 64 to SF 128 was rebuilt with the wrong code.
     - The header carries the spreading factor, the OVSF index, the payload
       word count and a check field. Framing rests on the count alone. A bad
       check, a wrong count or an unowned user drops the message, counted.
     - messages, frames
     - passes (messages, frames)
   * - R5
     - serious
     - One 64-bit decoder link cannot feed four partitions at one soft word
       every two cycles each. A throughput goal taken over the whole workload
       (about four cycles a word) fails.
     - The link takes each message at its partition's rate, so it carries
       about one word every two cycles. Each
       partition combines one word every two cycles while the link feeds it,
       and ``combine_cycles`` is taken over a burst to one partition while
       every slot of every partition regenerates.
     - workload
     - passes (workload, 1.987 cycles a word)
   * - R6
     - serious
     - A beat on a valid-only input (``ant_``, ``ring_in_``) in the first cycle
       after reset was lost, and the chip timer then took the half-chip sample
       as chip 0. After a core reset alone in mid-traffic the chip and frame
       phase were arbitrary, with no way to restore them.
     - The cycle at which each reset has ended is specified, and ``ant_valid``
       and ``ring_in_valid`` stay low until then. The first beat after a core
       reset starts chip 0 of frame 0, or the start count written since the
       reset, and the antenna source restarts there.
     - core_reset
     - passes (core_reset)
   * - R7
     - serious
     - A ring reset 10 ns after a write request cleared the held address and
       data while the core-side synchronizer still saw the request, so the
       core wrote a value that was never sent (0 to address 0).
     - The held address and data have no reset. A ring reset clears only the
       request, and an interrupted write is done whole or not at all.
     - ring_reset
     - passes (ring_reset)
   * - R8
     - serious
     - The partition outline assumed 18 um2 a placed cell and no halos. On this
       kit a scan flop is 63.5 um2, and about 5,000 flops give about 25 um2 a
       cell, which is 74% utilization in the old outline and 95% after 40 um
       halos. The SRAMs' input hold (up to 1.05 ns at the slow corner) adds
       delay cells on every macro input.
     - Sizes derived from 25 um2 a placed cell and real halos: partition about
       1,880 x 800 um, top about 3,840 x 1,920 um. They are redone from the
       first synthesis and placement.
     - the first placed run of ``ic_regen`` (``runs/``)
     - open: place-1 measured 47.8% in a larger outline, see runs/
   * - R9
     - minor
     - The east half of the spine, after the two alignment SRAMs and their
       halos, left about 70 x 280 um, too little for the pulse filter.
     - The filter sits at or west of the spine centre, and its output runs east
       past the SRAMs with a pipeline register.
     - the first placed run of ``ic_top`` (``runs/``)
     - open: ic_top is placed (place-1), the filter's position is not yet checked
   * - R10
     - minor
     - Neither limits file bounded the crossings' ``set_max_delay``, so a bound
       of 100 ns would have passed.
     - ``max_delay_ns = 8.680``, one core period, in both limits files.
     - every ``signoff`` run (check sdc)
     - passes in signoff --early (sdc); whole run not made
   * - R11
     - serious
     - The locked cell count is twice the estimate at each level, and the size
       check allows 1.5 times that, so a partition of 54,000 logic cells would
       pass it.
     - No change. The locked count is a ceiling against gross error, because
       synthesis settings alone move the count by half. The size target is
       held by the project's own cell count at every synthesis against 18,000
       and 14,000, from which ``SLOTS`` is set, and by the utilization check at
       placement.
     - the cell count report of every synthesis (``runs/``)
     - done: runs/slots.rst

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 15 10

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - S1
     - serious
     - A retransmission could be added to the soft values of another packet.
       This happened when the first transmission was dropped (below threshold,
       with its new-data flag) or passed (its bits went only to the queue) and
       the retransmission failed, and after a reset or a change of owner.
     - A stale bit for each user and process in the scheduler, set by a core
       reset, by a ``USER`` write and by a new-data message that does not write
       the soft buffer. The next failed job goes out with ``new_data`` set and
       clears it (Interface document, section Scheduling).
     - messages, stale_write
     - passes (messages, stale_write)
   * - S2
     - serious
     - One user's full queue region blocked the decoder link for every user,
       and for good if that user had no finger, because only fingers drained
       the region. A job that arrived just after the frame boundary waited
       4.3 ms.
     - Release by user chip rather than by fingers. A job that lacks room is
       discarded and counted (``CNT_QUEUE_FULL``) and never stalls the link.
       ``job_afull`` reflects only the 16-word input buffer, and the earliest
       arrival that always fits is stated (Interface document, section Partition job
       handling).
     - queue
     - passes (queue)
   * - S3
     - serious
     - Jobs carried no frame number, so a late job shifted a user's
       cancellation by a whole TTI.
     - A 4-bit frame field in the header. A job is on time only while its user
       is in the previous frame below user chip 38,000. A late job is counted
       (``CNT_LATE``), and its soft values are combined but not regenerated. A
       finger without a job for its frame adds zero (Interface document, sections
       Decoder link and Partition job handling).
     - late
     - passes (late)
   * - S4
     - serious
     - A core reset in the middle of a decoder message lost the framing, with
       no defined recovery.
     - The first word accepted after a core reset is a header, and the decoder
       drops the rest of the interrupted message (Interface document, sections Decoder
       link and Resets).
     - core_reset
     - passes (core_reset)
   * - S5
     - serious
     - The ring accepted register writes during a core reset and lost them,
       since it has no backpressure.
     - The target node refuses the packet (status 2) while its core domain is
       in reset or its crossing is busy, and changes nothing. The host retries
       (Interface document, section Register ring).
     - ring_refused
     - passes (ring_refused)
   * - S6
     - serious
     - A finger delay written near the frame boundary made the finger miss its
       restart for a whole frame.
     - A written and a working copy of each slot. The working copy is loaded at
       the written user's frame boundary, before any finger restarts, and a
       changed slot adds zero until its first restart (Interface document, section Slot
       configuration).
     - slot_update
     - passes (slot_update)

The run ``min_resets`` is not tied to a single finding. It covers the minimum
reset lengths given in the Interface document, section Resets.
