Runs
====

Each row is one run of the project's flow or testbench that decided something.
Figures from placement are estimates: ideal clocks, placement parasitics, the
slow corner with 5% OCV and 260 ps setup uncertainty. The partition's SRAMs
have views at every corner, so no figure rests on a typical-only model. The top's
runs rest on the partition's placement abstract. A record of each run that
changed the design or the flow is linked in the last column.

Synthesis
---------

Cells are the mapped netlist less buffers and ties, as ``make count`` prints
them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - SLOTS
     - Logic cells
     - Flops
     - Area (um2)
     - Record
   * - synth-1
     - ``ic_regen``
     - 28
     - 31,276
     - 8,344
     - 629,342
     - `SLOTS from the first synthesis <slots.rst>`_
   * - synth-1
     - ``ic_top`` (own logic)
     - 
     - 13,225
     - 3,954
     - 283,162
     - 
   * - synth-2
     - ``ic_regen``
     - 20
     - 29,012
     - 
     - 
     - `SLOTS from the first synthesis <slots.rst>`_
   * - synth-3
     - ``ic_regen``, table gates (ee2bc23)
     - 20
     - 33,718
     - 7,407
     - 603,323
     - `Table gates for the bench time <bench_gating.rst>`_

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Utilization
     - Die (um)
     - Record
   * - place-1
     - ``ic_regen``, SLOTS 28
     - placement
     - -3.090
     - -791
     - not run
     - not run
     - not run
     - 47.8%
     - 2,352 x 1,002
     - `Partition placement <ic_regen_place.rst>`_
   * - place-1
     - ``ic_top``
     - placement
     - -1.109
     - -9.0
     - not run
     - not run
     - not run
     - 26.4% (macros and partitions aside)
     - 4,764 x 2,381
     - 
   * - place-2
     - ``ic_regen``, SLOTS 20
     - placement with timing repair
     - -0.029
     - -0.04
     - not run
     - not run
     - not run
     - 47.6%
     - 2,249.8 x 960.1
     - `Placement with driver sizing <place_repair.rst>`_
   * - place-2
     - ``ic_top``
     - placement with timing repair
     - 0.000 (worst +0.514)
     - 0.0
     - not run
     - not run
     - not run
     - 30.3% (macros and partitions aside)
     - 4,559.5 x 2,279.3
     - `Placement with driver sizing <place_repair.rst>`_
   * - place-3
     - ``ic_regen``, RTL pipelined (c71354a)
     - placement with timing repair
     - 0.000 (worst +0.683)
     - 0.0
     - not run
     - not run
     - not run
     - 47.6%
     - 2,257.9 x 963.9
     - `RTL pipelining <rtl_pipelining.rst>`_
   * - place-3
     - ``ic_top``, RTL pipelined (c71354a)
     - placement with timing repair
     - 0.000 (worst +0.090)
     - 0.0
     - not run
     - not run
     - not run
     - 30.1% (macros and partitions aside)
     - 4,575.8 x 2,286.9
     - `RTL pipelining <rtl_pipelining.rst>`_

Testbench and mutants
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
     - Record
   * - bench-1
     - both, SLOTS 20
     - 10 of 10 runs pass, ``combine_cycles`` 2.008, 143 s in all
     - 
   * - mutants-1
     - ``ic_regen``
     - 21 of 30 caught (70%), control 14 of 20
     - `Mutants, first run <mutants.rst>`_
   * - mutants-1
     - ``ic_top``
     - stopped: the messages run fails on the RTL as Yosys reads it
     - `Mutants, first run <mutants.rst>`_
   * - mutants-2
     - ``ic_regen``, better runs
     - 23 of 30 caught (77%), control 17 of 20
     - `Mutants, first run <mutants.rst>`_
   * - mutants-2
     - ``ic_top``, after the Yosys-reading fix
     - 24 of 30 caught (80%), control 17 of 20
     - `Mutants, first run <mutants.rst>`_
   * - mutants-3
     - both, CI run of 19cc78b
     - ``ic_regen`` 23 of 30 (77%), ``ic_top`` 25 of 30 (83%); control draws pass; 35 minutes for the whole CI run on 8 threads
     - `Mutants, first run <mutants.rst>`_
   * - bench-2
     - both, corrected burst count
     - 10 of 10 runs pass, ``combine_cycles`` 1.987, 164 s in all
     - 

   * - gate-1
     - both, coarser symbol-fetch gating (93ebf95)
     - 182 clock gates a partition (from 251), 10 of 10 runs pass, 115 s in all
     - `Clock gating and bench time <clock_gating.rst>`_
   * - profile-1
     - ``ic_top`` bench
     - the clock gate cell's model and the scheduling of each gated clock take
       about three quarters of the run time
     - `Bench profile <bench_profile.rst>`_
   * - coverage-1
     - both (007fbe5)
     - ``ic_top`` 99.48% of lines, 99.19% of branches; ``ic_regen`` 99.26% and
       98.75%
     - `Coverage <coverage.rst>`_
   * - mutants-4
     - both (007fbe5)
     - ``ic_top`` 28 of 30 and 17 of 20, passes; ``ic_regen`` 24 of 30, fails,
       control 18 of 20
     - `Mutants, first run <mutants.rst>`_
   * - bench-3
     - both (45c42da)
     - 10 of 10 runs pass, ``combine_cycles`` 1.987, 129 s in all, of which
       the frames run takes 92 s
     - 
   * - bench-4
     - both, start count (c027cf6)
     - 10 of 10 runs pass, ``combine_cycles`` 1.987, about 105 s in all, of
       which the frames run takes 78 s; the short runs have 21% fewer cycles
     - `Start count <start_preset.rst>`_
   * - bench-5
     - both (6582b6b), ``signoff run signoff/ic_top.toml --only bench`` on
       this session's machine, beside other runs
     - 10 of 10 runs pass, ``combine_cycles`` 1.987, 64 s in all, of which the
       frames run takes 45.8 s and the nine others 22.9 s
     - 
   * - bench-6
     - both (9c21bb7), the bench binary of signoff-top-6, the ten runs one
       after another with 8 of 15 cores busy
     - 10 of 10 runs pass, 46.2 and 46.8 s in all in two passes, of which the frames run takes 33.5 and 33.6 s
       and the nine others 12.6 s; the same bench took 44 and 50 s in all in
       signoff-top-6 and -7
     - 
   * - mutants-5
     - both, start count (c027cf6)
     - ``ic_regen`` 26 of 30 and 19 of 20, passes; ``ic_top`` 28 of 30 and 19
       of 20, passes
     - `Mutants, first run <mutants.rst>`_
   * - gate-2
     - ``ic_regen`` gates, scratch builds of the bench
     - the frames run takes 36 to 37 s with every gate, 27 s without the 45
       gates of the partition registers, 21 to 22 s without those and the 40
       of the finger estimates, 11.6 s with three gates left
     - `Table gates for the bench time <bench_gating.rst>`_
   * - bench-7
     - both, table gates (ee2bc23), ``--only lock,design,bench,coverage,mutants``
       beside the flow, load about 14 on 15 cores
     - 10 of 10 runs pass, ``combine_cycles`` 1.987, 28.7 s in all (the
       frames run 20.8 s); 81 clock gates a partition (from 183)
     - `Table gates for the bench time <bench_gating.rst>`_
   * - mutants-6
     - both (ee2bc23)
     - ``ic_regen`` 26 of 30 and 19 of 20, passes; ``ic_top`` 27 of 30 and 18
       of 20, passes
     - `Mutants, first run <mutants.rst>`_
   * - bench-8
     - both, register read-backs in the frames run (852556e), as bench-7, load
       about 12
     - 10 of 10 runs pass, ``combine_cycles`` 1.987, 33.6 s in all (the
       frames run 25.6 s, 1,211,981 cycles)
     - `Table gates for the bench time <bench_gating.rst>`_
   * - mutants-7
     - both (852556e)
     - ``ic_regen`` 26 of 30 and 19 of 20, passes; ``ic_top`` 28 of 30 and 19
       of 20, passes
     - `Mutants, first run <mutants.rst>`_
   * - stale-1
     - ``ic_top``, run ``stale_write`` (d6970b9, fe2910d)
     - the new run fails on the RTL of d6970b9 and passes after the stale-bit
       fix; bench check 33.2 s (``ic_top``) and 37.6 s (``ic_regen``); ``ic_top``
       coverage 99.49% and 99.22%, mutants 28 of 30 and 19 of 20, passes
     - `USER write against the stale bit <stale_write.rst>`_
   * - stale-2
     - ``ic_top``, run ``stale_write`` (85c0069, b03febe, 7606e51)
     - the held moves' own ``new_data`` fails on the RTL of fe2910d and passes
       with the bit taken at the lookup; bench check 41.7 s (``ic_top``) and
       40.8 s (``ic_regen``), as before the change; ``ic_top`` coverage 99.49%
       and 99.22%, mutants 28 of 30 and 19 of 20, passes
     - `USER write against the stale bit <stale_write.rst>`_

Clock tree and routing
----------------------

Slack is the worst at the slow corner (setup) and over both corners (hold),
from the stage's own estimate or, for the final stage, from OpenRCX with the
pattern rules. Sign-off's own figures are in the next table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Record
   * - cts-1 to cts-5
     - ``ic_regen``
     - clock tree
     - +0.112 to +0.536
     - 0.0
     - +0.040 to +0.047
     - 
     - 
     - `Clock tree of the partition <clock_tree.rst>`_
   * - route-trial
     - ``ic_regen``, 144 gates (not committed)
     - detailed route
     - -0.022 at global route; +0.994 extracted
     - 0.0
     - +0.016
     - 0
     - 0 router markers
     - `Trial route of the partition <trial_route.rst>`_
   * - route-1
     - ``ic_regen`` (93ebf95, flow 2a2da31)
     - GDS
     - +0.507 extracted
     - 0.0
     - +0.007 (fast)
     - 0
     - 0 router markers
     - `First whole sign-off run of the partition <signoff_regen_1.rst>`_
   * - route-2
     - ``ic_regen`` (93ebf95, flow 1389112)
     - GDS
     - +0.583 extracted
     - 0.0
     - +0.028 (fast)
     - 0
     - 0 router markers
     - `Second whole sign-off runs <signoff_2.rst>`_
   * - route-top-1
     - ``ic_top`` on route-1's views
     - GDS
     - +0.552 at global route
     - 0.0
     - +0.116 at global route
     - 0 after 527 s of global routing
     - 0 router markers
     - `Second whole sign-off runs <signoff_2.rst>`_
   * - route-5
     - ``ic_regen`` (start-count RTL of d36f622, flow 3f1ae2e)
     - GDS
     - +0.597 at global route; +1.033 extracted (slow)
     - 0.0
     - +0.039 at global route; +0.038 extracted (fast)
     - 0
     - 0 router markers
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - route-top-2
     - ``ic_top`` on route-5's views (flow 3f1ae2e)
     - GDS
     - +0.192 at global route; -0.056 extracted (slow)
     - -0.056 extracted
     - +0.042 at global route; -0.028 extracted (fast)
     - 0
     - 0 router markers
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - route-top-3
     - ``ic_top``, global route margins 0.3 ns setup and 0.12 ns hold
     - GDS
     - +0.531 at global route; +0.387 extracted (slow)
     - 0.0
     - +0.096 at global route; +0.030 extracted (fast)
     - 0
     - 0 router markers
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - route-top-4
     - ``ic_top``, route-top-3 with the late slew and load repair
     - GDS
     - +0.531 after late repair; +0.377 extracted (slow)
     - 0.0
     - +0.096 after late repair; +0.038 extracted (fast)
     - 0
     - 0 router markers
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - release-1
     - ``ic_regen``, clean clone of 6582b6b
     - GDS
     - +0.597 at global route; +1.033 extracted (slow)
     - 0.0
     - +0.039 at global route; +0.038 extracted (fast)
     - 0
     - 0 router markers
     - `Release run from a clean checkout <release_1.rst>`_
   * - release-1
     - ``ic_top``, clean clone of 6582b6b
     - GDS
     - +0.531 after late repair; +0.377 extracted (slow)
     - 0.0
     - +0.096 after late repair; +0.038 extracted (fast)
     - 0
     - 0 router markers
     - `Release run from a clean checkout <release_1.rst>`_
   * - antenna-1
     - ``ic_top`` on release-1's partition with antenna areas in its abstract
     - GDS
     - +0.531 at global route; +0.406 extracted (slow)
     - 0.0
     - +0.096 at global route; +0.041 extracted (fast)
     - 0
     - 0 router markers; 12 gates under the stricter antenna reading (11 behind partition pins)
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - release-2
     - both, with port diodes (3d9718e, then 5f6d4b1)
     - global route of the top, stopped
     - ``ic_regen`` +0.998 extracted (slow)
     - 0.0
     - ``ic_regen`` +0.029 extracted (fast)
     - 88 at the top with port diodes; none, but a stalled incremental route, without
     - 
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - eco-top-1
     - ``ic_top``, diode ECO on a copy of release-1's route, no antenna round
     - routed ECO
     - 
     - 
     - 
     - 0
     - 0 router markers; 5 partition inputs joined only on Metal5 (77 before); 1 net for OpenROAD's antenna checker
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - route-top-5
     - ``ic_top``, release-1's route with the diode ECO stage
     - GDS
     - +0.372 extracted (slow)
     - 0.0
     - +0.046 extracted (fast)
     - 0
     - 0 router markers; 5 partition inputs joined only on Metal5, at most 7.6 um below it
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - release-3
     - ``ic_regen``, clean clone of 9c21bb7
     - GDS
     - +0.597 at global route; +1.033 extracted (slow)
     - 0.0
     - +0.039 at global route; +0.038 extracted (fast)
     - 0
     - 0 router markers
     - `Release run with the top's diode ECO <release_3.rst>`_
   * - release-3
     - ``ic_top``, clean clone of 9c21bb7, with the diode ECO
     - GDS
     - +0.531 after late repair; +0.372 extracted (slow)
     - 0.0
     - +0.096 after late repair; +0.046 extracted (fast)
     - 0
     - 0 router markers; 5 partition inputs joined only on Metal5, at most 7.6 um below it
     - `Release run with the top's diode ECO <release_3.rst>`_
   * - eco-regen-1
     - ``ic_regen``, release-3's route with the diode ECO for gates within 5% of an antenna limit
     - GDS
     - sign-off +1.070 (slow)
     - 0.0
     - sign-off +0.073 (fast)
     - 0
     - 0 router markers; 17 gates above 95% of an antenna limit before the stage, none after
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - route-top-6
     - ``ic_top`` on eco-regen-1's views, with both diode lists in its ECO stage
     - GDS
     - +0.372 extracted (slow)
     - 0.0
     - +0.045 extracted (fast)
     - 0
     - 0 router markers; 2 gates above 95% of an antenna limit before the stage, none after; 5 partition inputs joined only on Metal5, at most 7.6 um below it
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - route-6
     - ``ic_regen``, table gates (ee2bc23)
     - GDS
     - +0.860 at global route; +0.498 extracted (slow)
     - 0.0
     - +0.034 at global route; +0.004 extracted (fast)
     - 0
     - 0 router markers; 10 gates above 95% of an antenna limit before the ECO stage, none after
     - `Table gates for the bench time <bench_gating.rst>`_
   * - route-top-7
     - ``ic_top`` on route-6's views
     - GDS
     - +0.344 after late repair; +0.515 extracted (slow)
     - 0.0
     - +0.076 after late repair; +0.058 extracted (fast)
     - 0
     - 0 router markers; 106 late-joined partition inputs and 5 gates near a limit before the ECO stage, 13 inputs joined only on Metal5 (at most 27.4 um below it) and none near a limit after
     - `Table gates for the bench time <bench_gating.rst>`_
   * - release-5
     - both, fresh clone of 852556e
     - GDS
     - as route-6 and route-top-7 (final DEFs equal line for line)
     - 0.0
     - as route-6 and route-top-7
     - 0
     - as route-6 and route-top-7
     - `Release run with table gates <release_5.rst>`_
   * - setup-corr-1
     - ``ic_regen``, release-5's tree, global route repair at 60% of each limit (scratch, not committed)
     - detailed route
     - +0.876 at global route; +0.856 extracted (slow)
     - 0.0
     - +0.043 at global route; +0.017 extracted (fast)
     - 0
     - 0 router violations
     - `Worst setup slack against extraction <setup_correlation.rst>`_
   * - setup-corr-2
     - ``ic_regen``, release-5's floorplan, repair at 60% at placement and global route, placement records on a trial tree (scratch, not committed)
     - detailed route
     - +0.898 at placement, +0.874 at global route; +0.858 extracted (slow)
     - 0.0
     - +0.042 at global route; +0.023 extracted (fast)
     - 0
     - 0 router violations
     - `Worst setup slack against extraction <setup_correlation.rst>`_
   * - place-4
     - ``ic_regen``, first outline from the placed area (781,413 um2 of route-6)
     - placement
     - +0.328 (slow)
     - 0.0
     -
     -
     -
     - `Outline at 52% utilization <outline_52.rst>`_
   * - route-7
     - ``ic_regen``, 52% outline, hold margin 0.05 ns at global route
     - GDS
     - +0.712 at global route; +0.280 extracted (slow)
     - 0.0
     - +0.040 at global route; +0.032 extracted (fast)
     - 0
     - 0 router markers; no gate above 95% of an antenna limit after the ECO stage
     - `Outline at 52% utilization <outline_52.rst>`_
   * - route-8
     - ``ic_regen``, 52% outline, hold margin 0.10 ns at global route
     - GDS
     - +0.736 at global route; +0.329 extracted (slow)
     - 0.0
     - +0.084 at global route; +0.074 extracted (fast)
     - 0
     - 0 router markers; one gate at 96.3% of an antenna limit after the ECO stage (23 gates given diodes)
     - `Outline at 52% utilization <outline_52.rst>`_
   * - route-top-8
     - ``ic_top`` on route-7's views, release-5's routing reserve
     - global route
     - 
     -
     -
     - 3 (GRT-0116), and 150 to 1,792 in trials grt-top-2 to grt-top-5
     -
     - `Outline at 52% utilization <outline_52.rst>`_
   * - route-top-9
     - ``ic_top`` on route-8's views, the top's own routing reserve (grt-top-6)
     - GDS
     - +0.550 at global route; +0.585 extracted (slow)
     - 0.0
     - +0.090 at global route; +0.030 extracted (fast)
     - 0
     - 0 router markers; 3 gates given diodes, none near a limit after
     - `Outline at 52% utilization <outline_52.rst>`_
   * - route-top-10
     - ``ic_top`` on route-8's views, far clock sinks buffered in the late repair
     - GDS
     - +0.550 after late repair; +0.586 extracted (slow)
     - 0.0
     - +0.061 after late repair; +0.025 extracted (fast)
     - 0
     - 0 router markers; none near an antenna limit after the ECO stage
     - `Release 1.0 <release_6.rst>`_
   * - release-6
     - both, fresh clone (see the record)
     - GDS
     - as route-8 and route-top-10 (final DEFs and netlists equal byte for byte)
     - 0.0
     - as route-8 and route-top-10
     - 0
     - as route-8 and route-top-10
     - `Release 1.0 <release_6.rst>`_
   * - drift-1
     - both, c4d14b6 built again to measure the slack drift
     - GDS
     - as route-8 and route-top-10 (the partition's LEF and Liberty equal release-6's byte for byte)
     - 0.0
     - as route-8 and route-top-10
     - 0
     - 
     - `Stage margins from the release run's drift <stage_margins.rst>`_
   * - margins-trial-1
     - ``ic_regen``, margins from the 0.1% drift (clock-tree hold 0.15 ns)
     - global route, stopped
     - 
     - 
     - 3,877 hold cells at the clock tree against 643
     - 31 extra iterations against 3
     - 
     - `Stage margins from the release run's drift <stage_margins.rst>`_
   * - route-9
     - ``ic_regen``, layout 7 (stage margins from drift-1, scan_en timed, reserves in every incremental route)
     - GDS
     - +1.165 placed, +1.005 clock tree, +0.812 at global route; +0.457 extracted (slow)
     - 0.0
     - +0.075 clock tree, +0.105 at global route; +0.089 extracted (fast)
     - 0
     - 0 router markers
     - `Layout 7 <release_7.rst>`_
   * - route-top-11
     - ``ic_top`` on route-9's views, layout 7, with the slew and load stage on the routed layout
     - GDS
     - +1.170 placed, +0.770 clock tree, +0.737 at global route; +0.681 extracted (slow)
     - 0.0
     - +0.194 clock tree, +0.178 at global route; +0.084 extracted (fast)
     - 0
     - 0 router markers; one net buffered by the slew and load stage
     - `Layout 7 <release_7.rst>`_
   * - route-10
     - ``ic_regen``, layout 8 (diodes beside the 1,155 driven SRAM inputs, the pin-join walk in the diode ECO)
     - GDS
     - +1.165 placed, +1.005 clock tree, +0.853 at global route; +0.321 extracted (slow)
     - 0.0
     - +0.075 clock tree, +0.115 at global route; +0.079 extracted (fast)
     - 0
     - 0 router markers; walk's worst estimate 140.3 of 200 after the ECO
     - `Layout 8 <release_8.rst>`_
   * - grt-top-7
     - ``ic_top`` on route-10's views, global route with the channel region adjustment, with and without the new diodes
     - global route, stopped
     -
     -
     -
     - 269 and 258
     - Metal3 resource 17,276,994; GRT-0116
     - `Layout 8 <release_8.rst>`_
   * - grt-top-8
     - as grt-top-7, without the channel region adjustment, with and without the new diodes
     - global route
     -
     -
     -
     - 0 and 0
     - Metal3 resource 310,935
     - `Layout 8 <release_8.rst>`_
   * - route-top-12
     - ``ic_top`` on route-10's views, layout 8's flow with one diode ECO round
     - GDS
     - +1.170 placed, +0.851 clock tree, +0.446 at global route; +0.204 extracted (slow)
     - 0.0
     - +0.192 clock tree, +0.180 at global route
     - 0
     - 0 router markers; 68 pins for the walk's ECO, 26 over 60% after it
     - `Layout 8 <release_8.rst>`_
   * - route-top-13
     - ``ic_top``, route-top-12 with a second diode ECO round in the slew and load stage
     - GDS
     - +0.203 extracted (slow)
     - 0.0
     - +0.114 extracted (fast)
     - 0
     - 0 router markers; 26 pins for the second round, 14 over 60% after it
     - `Layout 8 <release_8.rst>`_
   * - verify-regen-1
     - ``ic_regen``, fresh clone of 9022e6d, 8 threads
     - views
     - as route-10 (final DEF, netlist, LEF and Liberty equal byte for byte)
     - 0.0
     - as route-10
     - 0
     -
     - `Layout 8 <release_8.rst>`_

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Failed
     - Record
   * - signoff-regen-1
     - ``ic_regen``, route-1
     - FAIL
     - +0.058
     - +0.045
     - structure, crossings, electrical, slack (pending row), lvs, drc,
       record; mutants open
     - `First whole sign-off run of the partition <signoff_regen_1.rst>`_
   * - signoff-regen-2
     - ``ic_regen``, route-2
     - FAIL
     - +0.146
     - +0.056
     - electrical (11 slew pins on one net); mutants open
     - `Second whole sign-off runs <signoff_2.rst>`_
   * - signoff-top-1
     - ``ic_top``, route-top-1
     - FAIL
     - passes
     - passes
     - crossings, electrical, slack (pending row), equiv, lvs; later checks not ended when recorded
     - `Second whole sign-off runs <signoff_2.rst>`_
   * - signoff-regen-4
     - ``ic_regen``, route-4
     - FAIL
     - passes
     - passes
     - electrical (passed, its pending row no longer needed), record (route-2's figures), mutants 24 of 30 on the RTL of 93ebf95
     - `Third whole sign-off runs <signoff_3.rst>`_
   * - signoff-top-2
     - ``ic_top``, route-top-1
     - FAIL
     - passes
     - passes
     - drc, lvs and levels (route-1 partition GDS), record, equiv, rtl, electrical
     - `Third whole sign-off runs <signoff_3.rst>`_
   * - signoff-regen-5
     - ``ic_regen``, route-5
     - PASS
     - +1.070
     - +0.073
     - none; figures written to ``runs/signoff.csv`` (``--record``)
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - signoff-top-3
     - ``ic_top``, route-top-2
     - FAIL
     - -0.052
     - +0.003
     - slack (setup on ``u_dec_rx.u_spare_gate``)
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - signoff-top-3b
     - ``ic_top``, route-top-3 (stopped after electrical and slack)
     - FAIL
     - passes
     - passes
     - electrical (2 pins at 2.538 ns on ``net3498``)
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - signoff-top-4
     - ``ic_top``, route-top-4 on route-5
     - PASS
     - +0.384
     - +0.072
     - none; figures written to ``runs/signoff.csv`` (``--record``)
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - flat-4
     - route-top-4 with route-5, flat in ``sta``
     - PASS
     - +0.326
     - +0.038
     - none
     - `Fourth whole sign-off runs <signoff_4.rst>`_
   * - signoff-regen-6
     - ``ic_regen``, release-1
     - PASS
     - +1.070
     - +0.073
     - none; ``record`` equals the rows of signoff-regen-5
     - `Release run from a clean checkout <release_1.rst>`_
   * - signoff-top-5
     - ``ic_top``, release-1
     - PASS
     - +0.384
     - +0.072
     - none; ``record`` equals the rows of signoff-top-4
     - `Release run from a clean checkout <release_1.rst>`_
   * - flat-5
     - release-1, flat in ``sta``
     - PASS
     - +0.326
     - +0.038
     - none
     - `Release run from a clean checkout <release_1.rst>`_
   * - release-bars-1
     - both, release-1, ``--release``
     - PASS
     - +1.070 and +0.384
     - +0.073 and +0.072
     - none; the lock compared
     - `Release run from a clean checkout <release_1.rst>`_
   * - signoff-top-antenna-1
     - ``ic_top``, antenna-1
     - PASS
     - +0.406
     - +0.072
     - none; the antenna check covers the partition's inputs
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - signoff-top-6
     - ``ic_top``, route-top-5
     - FAIL
     - +0.387
     - +0.072
     - record (endpoint counts 20,410 and 2,888 against 20,406 and 2,880)
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - signoff-top-7
     - ``ic_top``, route-top-5, ``--record``
     - PASS
     - +0.387
     - +0.072
     - none; figures written to ``runs/signoff.csv``
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - strict-top-1
     - ``ic_top``, release-1, stricter antenna reading
     - FAIL
     - 
     - 
     - 9 gates behind partition pins (206 to 348), 1 inside the partition (200.17)
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - strict-top-2
     - ``ic_top``, route-top-5, stricter antenna reading
     - FAIL
     - 
     - 
     - 1 gate inside the partition, ratio 200.17
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - strict-regen-1
     - ``ic_regen``, release-1, stricter antenna reading
     - FAIL
     - 
     - 
     - the same gate, ratio 200.17
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - signoff-regen-7
     - ``ic_regen``, release-3
     - PASS
     - +1.070
     - +0.073
     - none; ``record`` equals the rows of signoff-regen-5
     - `Release run with the top's diode ECO <release_3.rst>`_
   * - signoff-top-8
     - ``ic_top``, release-3
     - PASS
     - +0.387
     - +0.072
     - none; ``record`` equals the rows of signoff-top-7
     - `Release run with the top's diode ECO <release_3.rst>`_
   * - flat-6
     - release-3, flat in ``sta``
     - PASS
     - +0.333
     - +0.038
     - none
     - `Release run with the top's diode ECO <release_3.rst>`_
   * - strict-top-3
     - ``ic_top``, release-3, stricter antenna reading
     - FAIL
     - 
     - 
     - 1 gate inside the partition, ratio 200.17 (pending row)
     - `Release run with the top's diode ECO <release_3.rst>`_
   * - release-bars-2
     - both, release-3, ``--release``
     - PASS
     - +1.070 and +0.387
     - +0.073 and +0.072
     - none; the lock compared
     - `Release run with the top's diode ECO <release_3.rst>`_
   * - signoff-regen-8
     - ``ic_regen``, eco-regen-1
     - PASS
     - +1.070
     - +0.073
     - none; ``record`` equals the rows of signoff-regen-5
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - strict-regen-2
     - ``ic_regen``, eco-regen-1, stricter antenna reading
     - PASS
     -
     -
     - none
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - signoff-top-9
     - ``ic_top``, route-top-6
     - PASS
     - +0.387
     - +0.072
     - none; ``record`` within 2% of the rows of signoff-top-7
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - strict-top-4
     - ``ic_top``, route-top-6, stricter antenna reading (the partitions' GDS included)
     - PASS
     -
     -
     - none
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - drc-extra-top-2
     - ``ic_top``, route-top-6, the kit's extra DRC rules (a copy of the configuration with ``extra_rules = true``, ``--only drc``)
     - PASS
     -
     -
     - none, 1891 s
     - `Release run with the antenna margin <release_4.rst>`_
   * - drc-extra-regen-2
     - ``ic_regen``, eco-regen-1, the kit's extra DRC rules, as drc-extra-top-2
     - PASS
     -
     -
     - none, 1384 s
     - `Release run with the antenna margin <release_4.rst>`_
   * - signoff-regen-9
     - ``ic_regen``, route-6, ``--record``
     - PASS
     - +0.631
     - +0.039
     - none; figures written to ``runs/signoff.csv``; bench runs 34.4 s
     - `Table gates for the bench time <bench_gating.rst>`_
   * - signoff-top-10
     - ``ic_top``, route-top-7 on route-6, ``--record``
     - PASS
     - +0.481
     - +0.104
     - none; figures written to ``runs/signoff.csv``; bench runs 23.8 s
     - `Table gates for the bench time <bench_gating.rst>`_
   * - flat-7
     - route-top-7 with route-6, flat in ``sta``
     - PASS
     - +0.498
     - +0.004
     - none
     - `Table gates for the bench time <bench_gating.rst>`_
   * - strict-top-5
     - ``ic_top``, route-top-7, stricter antenna reading (the partitions' GDS included)
     - FAIL
     -
     -
     - 5 gates: two SRAM inputs in the partition's queue macro (245, 207), one in a top alignment SRAM (206), two hold cells on partition outputs (263, 230); pending row
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - strict-regen-3
     - ``ic_regen``, route-6, stricter antenna reading
     - FAIL
     -
     -
     - the same two SRAM input gates (245, 207)
     - `Antennas across the partition edge <partition_antennas.rst>`_
   * - signoff-regen-10
     - ``ic_regen``, release-5
     - PASS
     - +0.631
     - +0.039
     - none; ``record`` equals the rows of signoff-regen-9
     - `Release run with table gates <release_5.rst>`_
   * - signoff-top-11
     - ``ic_top``, release-5
     - PASS
     - +0.481
     - +0.104
     - none; ``record`` equals the rows of signoff-top-10
     - `Release run with table gates <release_5.rst>`_
   * - flat-8
     - release-5, flat in ``sta``
     - PASS
     - +0.498
     - +0.004
     - none
     - `Release run with table gates <release_5.rst>`_
   * - flat-hold-1
     - release-5, flat and the partition alone in ``sta``, fast corner, ``func``, with the kit's and with sign-off's cell Liberty
     - PASS
     -
     - +0.004 with the kit's, +0.039 with sign-off's, flat and alone alike
     - none; the 35 ps come from the kit's input capacitance ranges, none from the top's tree
     - `Flat hold inside the partitions <flat_hold.rst>`_
   * - strict-top-6
     - ``ic_top``, release-5, stricter antenna reading
     - FAIL
     -
     -
     - the five gates of strict-top-5 (pending row)
     - `Release run with table gates <release_5.rst>`_
   * - release-bars-3
     - both, release-5, ``--release``
     - PASS
     - +0.631 and +0.481
     - +0.039 and +0.104
     - none
     - `Release run with table gates <release_5.rst>`_
   * - drc-extra-regen-3
     - ``ic_regen``, route-6 (final DEF equal to release-5's), the kit's extra DRC rules, as drc-extra-top-2
     - PASS
     -
     -
     - none, 3761 s on two threads beside the release run
     - `Release run with table gates <release_5.rst>`_
   * - drc-extra-top-3
     - ``ic_top``, route-top-7 (final DEF equal to release-5's), the kit's extra DRC rules, as drc-extra-top-2
     - PASS
     -
     -
     - none, 4642 s on two threads beside the release run
     - `Release run with table gates <release_5.rst>`_
   * - latency-1
     - ``ic_top`` RTL of 1581143, the ten bench runs with ``tb/latency_check.sv``
     - PASS
     -
     -
     - none; stream and residual 3 cycles in every run, 75 s on two threads; one added register on either path fails every run
     - `Fixed latencies on the RTL <latency.rst>`_
   * - repeater-1
     - both, release-5, ``scripts/repeater_distance.py`` (limit 250 um)
     - FAIL
     -
     -
     - ``ic_top``: 8 link repeaters over the limit, worst 1059.5 um (``wire6141``), moved across ``u_regen0`` by the global-route stage's legalization; ``ic_regen`` passes, worst 124.8 um
     - `Repeater distance on release-5's layouts <repeater_distance.rst>`_
   * - signoff-regen-11
     - ``ic_regen``, route-8, ``--record``
     - FAIL
     - +0.400
     - +0.105
     - goals: the die-area row of ``signoff/pending`` had nothing left to fail under it (2,091,550 um2 against 2,120,000); every other check passes
     - `Outline at 52% utilization <outline_52.rst>`_
   * - signoff-top-12
     - ``ic_top``, route-top-9, ``--record``
     - FAIL
     - +0.629
     - +0.062
     - clocks: 228.5 ps of slew at the typical corner on the ring reset synchronizer's clock pin (150 ps); levels: the partition's report then failed
     - `Release 1.0 <release_6.rst>`_
   * - signoff-regen-12
     - ``ic_regen``, route-8, the die-area rows removed
     - PASS
     - +0.400
     - +0.105
     - none
     - `Release 1.0 <release_6.rst>`_
   * - signoff-top-13
     - ``ic_top``, route-top-10, ``--record``, then ``--only power,levels --record`` with the partition's report in place
     - FAIL
     - +0.629
     - +0.057
     - levels only: the partition's sign-off was still running; power 130.0 mW rerecorded with it
     - `Release 1.0 <release_6.rst>`_
   * - release-6
     - both, ``make signoff`` on a fresh clone (see the record)
     - PASS
     - +0.400 / +0.629
     - +0.105 / +0.057
     - none; rc_correlation fails as listed in ``signoff/pending``
     - `Release 1.0 <release_6.rst>`_
   * - flat-9
     - release-6, flat in ``sta``
     - PASS
     - +0.329
     - +0.025
     - none; worst hold in the top's pulse filter
     - `Release 1.0 <release_6.rst>`_
   * - repeater-2
     - both, release-6
     - PASS
     -
     -
     - none; worst 177.0 um (``ic_regen``) and 98.4 um (``ic_top``)
     - `Release 1.0 <release_6.rst>`_
   * - latency-2
     - release-6, in ``make signoff``
     - PASS
     -
     -
     - none; 3 cycles on both paths in every run
     - `Release 1.0 <release_6.rst>`_
   * - release-bars-4
     - both, release-6, ``--release``
     - PASS
     -
     -
     - none; 29 and 30 checks passed, 31.6 minutes for the top on four threads
     - `Release 1.0 <release_6.rst>`_
   * - drc-extra-regen-4
     - ``ic_regen``, route-8 (final DEF equal to release-6's), the kit's extra DRC rules
     - PASS
     -
     -
     - none, 4298 s beside the release runs
     - `Release 1.0 <release_6.rst>`_
   * - drc-extra-top-4
     - ``ic_top``, route-top-9, the kit's extra DRC rules
     - PASS
     -
     -
     - none, 4860 s; release-6's top adds three clock buffers to this layout
     - `Release 1.0 <release_6.rst>`_
   * - strict-top-7
     - ``ic_top``, route-top-10 (equal to release-6), stricter antenna reading, a probe outside ``make signoff``
     - FAIL
     -
     -
     - six hold cells on ``strm_samples`` outputs of the partitions, cumulative ratios 234 to 331
     - `Release 1.0 <release_6.rst>`_
   * - strict-top-8
     - ``ic_top``, route-top-11, stricter antenna reading, a probe outside ``make signoff``
     - FAIL
     -
     -
     - 12 gates, cumulative ratios 209 to 310: ``hold9938`` on ``strm_samples[92]`` and 11 gates inside the partition copies behind their pins
     - `Layout 7 <release_7.rst>`_
   * - signoff-regen-13
     - ``ic_regen``, route-9, ``--record`` (a first run without the shift-mode reset entry failed crossings)
     - PASS
     - +0.598
     - +0.118
     - none
     - `Layout 7 <release_7.rst>`_
   * - signoff-top-14
     - ``ic_top``, route-top-11 before the slew and load stage, ``--record``
     - FAIL
     - 
     - 
     - electrical: ``hold5886/X`` drove 307.4 fF against 300 fF
     - `Layout 7 <release_7.rst>`_
   * - signoff-top-15
     - ``ic_top``, route-top-11, ``--record``
     - PASS
     - +0.671
     - +0.126
     - none
     - `Layout 7 <release_7.rst>`_
   * - flat-10
     - layout 7, flat in ``sta``
     - PASS
     - +0.457
     - +0.084
     - none
     - `Layout 7 <release_7.rst>`_
   * - scan-10
     - layout 7, shift through every chain at both levels
     - PASS
     -
     -
     - none
     - `Layout 7 <release_7.rst>`_
   * - release-bars-5
     - both, layout 7, ``--release``
     - PASS
     -
     -
     - none; 30 and 31 checks passed, the record compared at both levels
     - `Layout 7 <release_7.rst>`_
   * - strict-regen-4
     - ``ic_regen``, route-10, stricter antenna reading
     - PASS
     -
     -
     - none
     - `Layout 8 <release_8.rst>`_
   * - signoff-regen-14
     - ``ic_regen``, route-10, ``--record``
     - PASS
     - +0.461
     - +0.108
     - none
     - `Layout 8 <release_8.rst>`_
   * - signoff-top-16
     - ``ic_top``, route-top-12, ``--record``
     - PASS
     - +0.402
     - +0.153
     - none
     - `Layout 8 <release_8.rst>`_
   * - strict-top-9
     - ``ic_top``, route-top-12, stricter antenna reading
     - FAIL
     -
     -
     - 3 gates behind ``u_regen3``'s inputs ``job_data[26]`` (or ``[19]``), ``[45]`` and ``[55]``: cumulative ratios 221, 204 and 207 at Metal4
     - `Layout 8 <release_8.rst>`_
   * - signoff-top-17
     - ``ic_top``, route-top-13, ``--record``
     - PASS
     - +0.401
     - +0.157
     - none
     - `Layout 8 <release_8.rst>`_
   * - strict-top-10
     - ``ic_top``, route-top-13, stricter antenna reading
     - PASS
     -
     -
     - none
     - `Layout 8 <release_8.rst>`_
