Fourth whole sign-off runs
==========================

Both levels were built again by ``make`` on the start-count RTL (merged in
d36f622) with the flow of commit 3f1ae2e, which stitches the top's own scan
chains behind ``u_regen3``, repairs at global route with 40% of the slew and
load limits kept free, and extracts the slow and fast corners at 1.12 and 0.88
times the nominal capacitance. The partition was built first, and the top on
the partition's new views.

Partition, route-5
------------------

Synthesis, placement, clock tree and global routing of the partition were
already built from this RTL; detailed routing with two antenna rounds took
45 minutes on 8 threads and left no router marker. Global routing had no
overflow, at 67% of the core in cells, with +0.597 ns setup (slow) and
+0.039 ns hold (fast). The flow's own extraction of the final layout gives
+1.033 ns setup at the slow corner and +0.038 ns hold at the fast one.

``signoff run signoff/ic_regen.toml --record -j 6``, on ``build/ic_regen``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 337 s
           note: the runs took 126 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 417 s
   PASS  slack        39 of 39 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 1792 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_combine_cycles=1.987 synth_cells=30179 die_area_um2=2.1838e+06
     core_area_um2=2.1135e+06 cell_area_um2=8.5956e+05 wire_length_um=2.6246e+06
     power_mw=28.102 period_ns=8.68 setup_slack_ns=1.0703 hold_slack_ns=0.073274
     timed_endpoints=44769 exceptions=8 excepted_endpoints=14332 max_delays_ns=8.68
   SIGNOFF PASS ic_regen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition signs off. Every check that applies passed, DRC and LVS
included. The mutants pass at 26 of 30 with five survivors listed by the run
(``cross_ack`` stuck at 0, and four registers that the run finds never reset:
``job_valid_q``, ``u_req_sync.meta``, ``slot_f`` and ``bank_enable``); the
Mutants run record covers them. The bench took 126 s in all, against the
40 s budget, which stays a miss (see the Start count record).

The top's DRC in the third runs
-------------------------------

The 992 M1.b, 16 M1.e and 12,288 off-grid Metal1 pin markers of the top's
route-top-1 run were read from the run's marker database and placed against the
checked layout. Every one of them lies inside one of the 16 kit SRAMs of the
four partitions, in the SRAMs' own cells (column control, decoder and driver
cells); none lies in the top's own logic, in a partition's own cells or in the
top's two alignment SRAMs. The sign-off command takes a hardened block's inside
as checked only when an earlier run of that block passed DRC and LVS on the same
GDS file. Route-top-1 carried route-1's partition GDS, which no such run had
passed, so the whole partition, kit SRAMs included, was checked at the top.
Route-5's run above passed on the GDS that the new top carries.
