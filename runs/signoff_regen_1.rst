First whole sign-off run of the partition
=========================================

``signoff run signoff/ic_regen.toml -j 6`` was run on the first routed
partition (run route-1: RTL of commit 93ebf95, flow of commit 2a2da31). It was
the first run of every check on a routed layout.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": est_data[30], est_data[31]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 68 crossings with no [[crossing]] entry
   FAIL  electrical   8 of 19 items passed
           fail slew/func/slow_1p08V_125C: 62 pins over; worst u_bank_arbiter.g_bank[1].data[34]$_DFF_PN0_/D 3.081 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _24739_/Y 317.7 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_symbol_fetch.first_clk/X 32 (at most 8)
           fail port_buffers: 86 ports meet logic with no buffer or pad between
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row ic_regen:slack: remove the row
   FAIL  lvs          10 of 11 items passed
           fail macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 1875 faults at the macro's edge: a wire touches its inner Metal1 at (695.26, 189.00)
   FAIL  drc          3 of 5 items passed
           fail rule/M1.b: 248 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (693.29, 188.70)
           fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines ...' at (393.75, 192.53)

Setup and hold passed in both modes at every corner, as did the clocks, the
port budgets, equivalence, the RTL comparison, gate-level simulation (20 runs
in 35 minutes), coverage, the grid, static IR drop, power, antennas and
routing.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - structure
     - bits 31:30 of an estimate word name the partition, which the top routes
       by, so the partition never reads them
     - an ``[[allow]]`` entry with that reason
   * - crossings
     - the ring handshake, its held data and the two resets had no entries
     - ``[[crossing]]`` entries: synchronizer for request and acknowledge,
       qualified for the held address, data and read data, reset for both
       resets and the core reset's copy in the ring domain
   * - electrical, fanout
     - the tree builder gives a gated branch of a few dozen sinks no
       clustering, so its root buffer drove up to 32 sinks
     - the clock tree stage splits any clock net over 8 sinks into groups of
       8 by position, each behind a buffer
   * - electrical, slew and capacitance
     - sign-off's slow extraction loads long nets more than the estimate
     - repair keeps a 20% slew and capacitance margin after the tree and at
       global route
   * - electrical, port buffers
     - ports met logic directly
     - ``buffer_ports`` after global placement, clock ports buffered after the
       tree
   * - lvs and drc
     - ``cut_rows`` left row 47 across the full width of soft bank 2, and its
       Metal1 rails touched the SRAM's Metal1 (all 248 M1.b and 4 M1.e markers
       lie on that row)
     - the power stage splits any row that still crosses a macro, five sites
       clear of its edges
   * - slack
     - setup and hold passed, so the pending row for the routed slack had to
       go
     - row removed

The run ended:

.. code-block:: text

   figures: bench_combine_cycles=1.987 synth_cells=30000 die_area_um2=2.1815e+06 core_area_um2=2.1112e+06
     cell_area_um2=8.509e+05 wire_length_um=2.574e+06 power_mw=27.938 period_ns=8.68 setup_slack_ns=0.057565
     hold_slack_ns=0.044955 timed_endpoints=44652 exceptions=8 excepted_endpoints=14302 max_delays_ns=8.68
   SIGNOFF FAIL ic_regen (not signed off): 22 passed; failed: structure, crossings, drc, lvs, slack, electrical, record; open: mutants

Sign-off's worst setup slack (+0.058 ns) is 0.45 ns below the flow's own
extraction of the same layout (+0.507 ns), because sign-off's slow corner adds
its RC spread to the nominal rules. The check ``record`` asks for a row in
``runs/signoff.csv``, which the next whole run writes with ``--record``.
DRC took 58 minutes of the run, most of it in the kit's extra rules, which run
on one core. They are now left to release runs.
