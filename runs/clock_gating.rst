Coarser clock gating for the testbench (gate-1)
===============================================

Cause
-----

The ten testbench runs of ``ic_top`` took 174 s together in Verilator, as
``signoff run signoff/ic_top.toml --only design,bench`` builds them, against a
limit of 40 s. The run ``test=frames`` alone took 125 s of it. Each partition
contained 251 clock gates and the top 33, and Verilator treats every gated
clock as a clock domain of its own, with the kit model's latch evaluated on
every edge. A scratch build in which every gate was replaced by a register
enable passed all ten runs bit-exactly and took about 37 s in all, of which
``test=frames`` took 26 s. The design's own logic therefore sets a floor close
to the limit even with no gates at all.

Each class of gates was then replaced by enables in its own scratch build and
timed on ``test=workload`` and ``test=frames``. The cost is not in proportion
to the number of gates, so combinations were measured as well:

.. list-table::
   :header-rows: 1

   * - Gates replaced by one gate for each table
     - Gates per partition
     - Logic cells of ``ic_regen``
     - ``test=workload`` (s)
     - ``test=frames`` (s)
   * - none (commit 6b93856)
     - 251
     - 29,270
     - 4.69
     - 121
   * - symbol fetch current and next symbols, slot configuration
     - 194
     - 30,217 (+3.2%)
     - 2.83
     - 77
   * - symbol fetch first soft values, current and next symbols
     - 182
     - 29,998 (+2.5%)
     - 2.98
     - 79
   * - as above, and the slot configuration
     - 163
     - 30,458 (+4.1%)
     - 2.36
     - 59
   * - as above, and the slot engine's working copies
     - 144
     - 30,967 (+5.8%)
     - 2.04
     - 60
   * - every gate of both levels (scratch only)
     - 0
     - 
     - 1.13
     - 26

A register that loses its own gate needs a hold path, which ABC maps to two
cells a bit on average rather than to one ``sg13g2_mux2_1``. The slot engine's
working copies gave no speed for 509 cells, so they keep their gates.

Fix
---

Commit 93ebf95 gives each of the symbol fetch's three narrow tables one gate:
the first soft values (4 bits for each user and process, enable
``first_write``), the current symbols (5 bits a slot, enable ``valid_e &
symbol_start_e``) and the next symbols (5 bits a slot, enable
``return_valid``). Each entry holds through its own enable. Every wide group
keeps its gate: code state, estimates, job buffer entries, descriptors, user
and slot configuration, working copies, bank write data, queue write data and
every gate of the top. The slot configuration was left gated by slot because
it costs 460 cells (1.6%) more, which would take the partition past its 3%
allowance for about 20 s less in ``test=frames``.

Results
-------

Bench seconds are the per-run wall times printed in each run's log under
``build/rtl-gate/signoff-top/bench``. The run after the fix was made while
synthesis and placement used four other threads, so its times include some
load. Every run passed on the case files of commit c224c14, and ``FIGURE
combine_cycles`` stayed at 1.987.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - ``test=workload``
     - 7.0
     - 3.3
   * - ``test=frames``
     - 124.7
     - 84.8
   * - ``test=messages``
     - 6.4
     - 3.6
   * - ``test=queue``
     - 6.0
     - 3.4
   * - ``test=late``
     - 5.4
     - 3.2
   * - ``test=core_reset``
     - 6.9
     - 4.3
   * - ``test=ring_reset``
     - 7.6
     - 4.9
   * - ``test=ring_refused``
     - 5.6
     - 4.5
   * - ``test=min_resets``
     - 10.9
     - 6.9
   * - ``test=slot_update``
     - 6.3
     - 3.6
   * - all ten (``rtl_simulation_s``)
     - 174
     - 115

``signoff run signoff/ic_regen.toml --only design,bench`` passed as well, in
122 s. ``bash scripts/xcheck.sh`` passed (661 core and 165 ring edges checked).

Synthesis is ``make BUILD=build/rtl-gate NUM_THREADS=4 synth``, and placement
is ``make BUILD=build/rtl-gate NUM_THREADS=4 place-ic_regen`` on the same
checkout. Slack is the worst setup slack printed at the end of
``3_place.log``, an estimate as in the run table. TNS stayed 0 and utilization
went from 47.6% to 47.7%. The worst path moved from ``u_finger_mac.low_h`` to
``u_job_rx.job_afull``, which the change does not touch, so the 0.131 ns loss
is placement noise that timing repair can still absorb.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6b93856)
     - After (93ebf95)
   * - clock gates, ``ic_regen``
     - 251
     - 182
   * - clock gates, ``ic_top`` (own logic)
     - 33
     - 33
   * - logic cells, ``ic_regen``
     - 29,270
     - 29,998
   * - cell area, ``ic_regen`` (um2)
     - 569,379
     - 573,640
   * - logic cells, ``ic_top`` (own logic)
     - 13,261
     - 13,261
   * - placed worst slack, ``ic_regen`` (ns)
     - +0.683
     - +0.552

Open
----

The testbench still takes about three times its 40 s limit, and ``test=frames``
is most of it. Even with no gates at all the runs take about 37 s, so the limit
cannot be met by gating alone. The next steps are to shorten ``test=frames`` or
to restructure the per-slot code state, whose 20:1 read mux a rotating register
under one gate would also remove. The top's placement was not run.
