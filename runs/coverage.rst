Coverage
========

Line and branch coverage of the RTL is taken over the ten bench runs by
``signoff run signoff/ic_top.toml --only coverage`` and by the same command on
``signoff/ic_regen.toml``, which counts the partition in place as
``u_regen0``. The bar is 90% of lines and 90% of branches at each level. It was
first run on commit 6b93856 with four threads and passed at both levels:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 192 s
   lines 98.213 % (at least 90), 1319 of 1343 covered
   branches 97.352 % (at least 90), 478 of 491 covered

The points left over at the top were the clamps of the partition's chip sum and
of the pulse filter's output, the clearing write of the drop counters of both
levels, and the top's read of an unmapped address. No run had driven a sum
outside 16 bits or written a counter. Three runs were extended for them:

- ``slot_update`` pairs a user of partition 0 that has nine fingers at gain 255
  and estimate (2047, 0) with a copy of it in partition 1 that has eight
  negated fingers. Partition 0 clamps in every chip, in both directions, and
  the sum of the two streams is about 143, so a missed clamp moves the residual
  by thousands. Partition 1's estimates are loaded after the restart, so the
  pulse filter's output leaves the residual's range in both directions for
  about 30 chips.
- ``slot_update`` reads six unmapped top addresses, which must return 0.
- ``messages`` clears two top counters and the late counters of partitions 0
  and 2 by writing, reads them back and then counts two more drops at the top.

Each new check was seen to fail once on a copy of the RTL with the fault put
in: a chip sum that wraps instead of clamping (``slot_update``, beat 1,106), an
unmapped read that returns 1 (``slot_update``, packet 75) and a partition
counter that a write leaves as it is (``messages``, packet 99).

Results
-------

The second measurement is on commit 007fbe5, which also carries the coarser
symbol fetch gating.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Lines
     - Branches
   * - ``ic_top``
     - 6b93856
     - 98.21% (1,319 of 1,343)
     - 97.35% (478 of 491)
   * - ``ic_top``
     - 007fbe5
     - 99.48% (1,338 of 1,345)
     - 99.19% (490 of 494)
   * - ``ic_regen``
     - 6b93856
     - 98.63% (935 of 948)
     - 97.80% (311 of 318)
   * - ``ic_regen``
     - 007fbe5
     - 99.26% (943 of 950)
     - 98.75% (317 of 321)

Points that no input reaches
----------------------------

The four points left at both levels cannot be reached through the ports, so
they are proposed as ``[[coverage.exclude]]`` entries for ``signoff/ic_top.toml``
and ``signoff/ic_regen.toml``. A configuration that includes each of those
files and adds the four entries reaches 100% of lines and branches at both
levels, and every entry matches its points (2, 1, 2 and 2).

.. list-table::
   :header-rows: 1

   * - Module
     - Text
     - Reason
   * - ``reset_sync``
     - ``assign rst_n_out = test_mode ? rst_n_in : held;``
     - ``test_mode`` is high only in scan shift, where the reset bypasses the
       synchronizer. The functional runs hold it low, and the scan shift
       simulation covers that arm.
   * - ``ring_node``
     - ``if (!in_valid) begin``
     - A packet is six bytes on consecutive ring cycles, and a ring reset
       clears every node at once, so no node sees a packet broken off.
   * - ``finger_mac``
     - ``end else if (word_ok) begin``
     - ``est_route`` releases estimate words only at the chip edge, so a word
       reaches the partition a fixed number of cycles before
       ``estimate_apply`` and never in that cycle.
   * - ``symbol_fetch``
     - ``end else if (visit_start & next_pending[s]) begin``
     - The combiner holds a bank for at most one cycle in three, so a fetch
       returns within about a dozen cycles, long before its slot's next visit
       one chip (30 cycles) later.
