SLOTS from the first synthesis
==============================

The plan sizes the partition at 18,000 placed cells with 28 user-finger slots,
and accepts 20 to 30. The first synthesis of the full RTL (``make count``)
gave far more:

.. code-block:: text

   count: ic_regen from build/ic_regen/synth.v
     logic cells        31393      629890.8 um2  (buffers and ties aside)
       flops             8344      408762.5 um2
       clock gates        307
     memories               4      546573.8 um2

A sweep of ``SLOTS`` in ``ic_pkg`` showed that only about 280 cells follow
each slot, and about 23,400 do not depend on it.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Logic cells
   * - 20
     - 29,012
   * - 24
     - 29,747
   * - 28
     - 31,276
   * - 30
     - 31,792

Every value in the accepted range is above 18,000, so ``SLOTS`` is set to 20,
the nearest. The block then comes to about 4 x 29,000 + 13,225 = 129,000
logic cells against the 86,000 of the plan, before scan, repair and the
clock tree.

Where the flops go
------------------

The state that the Interface document requires accounts for most of the
partition's flops at 28 slots: the long-code state of every slot (about
1,480), the channel estimates (about 1,380), the 16-word job input buffer
(1,040), the descriptors of three frames for eight users (about 660), the
written and working slot configuration (672) and the user configuration (384).
With scan flops of 63.5 um2 the logic needs about 730,000 um2, so at 52%
utilization the partition needs about 1.5 mm2 outside its macros against
about 0.96 mm2 in the planned 1,880 x 800 um outline. The floorplan stage
computes the outline from the netlist area (2,352 x 1,002 um in place-1).

What is open
------------

The partition is about 60% over its planned size, and the plan's outline and
the block total no longer hold. A smaller input buffer (8 words with
``job_afull`` at 4) would save about 520 flops but changes the link's reaction
time, so it was not made. The cause is the per-slot and per-user state, which
the function needs, so no logic was removed to reach a size.

The case generator and the reference model follow ``SLOTS``: the workload run
keeps every slot of every partition active (five four-finger users a
partition), and the seven passed users of the frames run take two fingers
each.
