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

Top, route-top-2
----------------

The top was built on route-5's views: synthesis of the start-count RTL,
placement, clock tree and global routing in 9 minutes, with no overflow and
+0.192 ns setup (slow) and +0.042 ns hold (fast) at global route. Detailed
routing and the records took 25 minutes more. The flow's own extraction of the
final layout gave -0.056 ns setup at the slow corner and -0.028 ns hold at the
fast one.

``signoff run signoff/ic_top.toml --record -j 8``, on ``build/ic_top``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 139 s
   PASS  crossings    9 of 9 items passed, 150 s
   PASS  electrical   19 of 19 items passed, 167 s
   FAIL  slack        38 of 39 items passed, 168 s
           fail setup/func/slow_1p08V_125C: -0.052132 ns (at least 0), dec_valid to
             u_dec_rx.u_spare_gate.u_cell/GATE; 1 of 8887 endpoints miss, by 0.05213 ns in all
   PASS  rtl          6 of 6 items passed, 1362 s
   PASS  lvs          11 of 11 items passed, 1373 s
           note: black boxes, not checked inside: ic_regen (passed in .../signoff/ic_regen/report.json)
   PASS  drc          3 of 3 items passed, 1512 s
   PASS  mutants      2 of 2 items passed, 1950 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=-0.052132 hold_slack_ns=0.003011 ...
   SIGNOFF FAIL ic_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Every check but slack passed, among them the four that the third runs left
failed or open at the top: DRC and LVS (route-5's run makes the partition a
checked black box), levels, equiv and rtl (the new scan order keeps the
partition scan pins as the RTL has them). DRC took 25 minutes, against 108 in
the third run.

The one miss is a clock gate's enable path: the port ``dec_valid`` (input delay
4.3 ns after the clock's latency) through a ``nand2_2`` that drives 0.24 pF at
1.16 ns of slew and a ``nor3_1`` at 1.03 ns, so that the gate's own setup
requirement is 0.41 ns. The path had +0.19 ns at global route and lost 0.25 ns
in routing, where the stage's margin was 0. Hold at sign-off was +0.003 ns;
the flow's extraction read -0.028 ns on the pulse filter's gated registers,
which lost 0.07 ns between global route and the end.

The top's global route now repairs with a setup margin of 0.3 ns and a hold
margin of 0.12 ns (the top's settings in ``flow/pnr.mk``).

Top, route-top-3
----------------

Route-top-3 was route-top-2 with the new margins, built in a scratch folder
from the same synthesis, placement and clock tree. Global route gave +0.531 ns
setup and +0.096 ns hold, the flow's extraction of the final layout +0.387 ns
and +0.030 ns. Its sign-off run (``--out build/signoff/ic_top-b``) passed slack
and failed electrical, and was stopped after that result:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 537 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _18440_/A0 2.538 ns (at most 2.507),
             u_dec_rx.spare[23]$_DFF_P_/D 2.538 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 543 s

The net is ``net3498``: the port buffer of ``dec_data[23]`` (``buf_4`` at the
north channel mouth) drives two loads in the spine, 1.85 mm away, with no
repeater. On the stage's finished global route its loads had 2.117 ns of
estimated slew, and repair_design with the stage's 40% margins, run again in a
probe session on that database, found four slew and four load violations and
put six buffers in six nets. The stage's own repair comes before timing repair,
legalization, the incremental route and antenna repair, and the net had
grown past the margin after it. In route-top-2 the same net, equally
unbuffered, stayed just under the limit.

The top therefore gained a stage after global routing,
``flow/route/late_repair.tcl``: repair_design with the same margins on the
finished global route, legalization, incremental routing and antenna repair,
saved as ``5_1_repair.odb``, from which detailed routing starts. The stage runs
at the top only, by explicit rules in ``flow/pnr.mk``, so the partition's
stamps and its signed-off layout stay as they were. The same probe on the
partition's route-5 global route (slow corner only) found two slew and three
fanout violations within the 40% margins and put eight buffers in five nets.
The partition's sign-off passed electrical with no miss, and it counts antenna
diodes as capacitance and not as fanout, which the probe's fanout count does
not; the partition's flow was left unchanged, and this is listed as a gap.

Top, route-top-4
----------------

Route-top-4 is route-top-3's global route (the stage repeats exactly) with the
late repair, in ``build/ic_top``. The late repair inserted six ``buf_16`` in 52
seconds and left 0 antenna violations; its largest legalization move was
971.5 um, which puts the repeater of ``net3498`` at the south edge of
``u_regen0`` (x 320.6 um), west of both the port buffer and the loads, so the
net now runs a detour of about 2 mm. The flow's extraction of the final layout
gives +0.377 ns setup (slow) and +0.038 ns hold (fast).

``signoff run signoff/ic_top.toml --record -j 8``, on ``build/ic_top``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 177 s
   PASS  crossings    9 of 9 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        39 of 39 items passed, 214 s
   PASS  bench        14 of 14 items passed, 374 s
   PASS  power        4 of 4 items passed, 613 s
   PASS  gatesim      20 of 20 items passed, 797 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  rtl          6 of 6 items passed, 1411 s
   PASS  lvs          11 of 11 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1630 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2078 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_combine_cycles=1.987 synth_cells=13587 die_area_um2=1.0534e+07
     core_area_um2=1.0384e+07 cell_area_um2=4.7978e+05 wire_length_um=1.7911e+06
     power_mw=136.12 period_ns=8.68 setup_slack_ns=0.38447 hold_slack_ns=0.072058
     timed_endpoints=20406 exceptions=8 excepted_endpoints=2880 max_delays_ns=8.68
   SIGNOFF PASS ic_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top signs off on route-5's partition. The mutants pass at 28 of 30 (19 of
20 in control logic) with three survivors, each of a kind that the Mutants run
record lists: the repeated ring access (``cross_ack`` stuck at 0, and the read
data captured in every cycle but the read's) and partition 2's SF 128 release
step at user chip 272 instead of 256. The kit's extra DRC rules were not run,
as the configuration states. A release run of a design of over 10,000 cells
leaves them out as well, so they have not been run on either level.

The project's own checks on these layouts
-----------------------------------------

``scripts/flat_timing.sh`` on the two sign-off folders (run flat-4): the top's
final netlist with route-5's netlist under each of the four copies, each
level's sign-off SPEF, both modes, slow and fast corners:

.. code-block:: text

   flat: slack in ns       whole block      into a partition   out of a partition
   flat: mode  corner     setup    hold      setup    hold      setup    hold
   flat: func  slow      0.326   0.219      1.948   0.731      5.106   0.479
   flat: func  fast      2.638   0.038      3.158   0.172      7.051   0.194
   flat: shift slow      3.324   0.219      3.331   0.731     24.044   0.479
   flat: shift fast      6.652   0.038      6.652   0.172     25.146   0.194
   flat: PASS, reports in build/flat_timing

On route-top-2 the same script failed, with -0.106 ns setup at func slow and
-0.028 ns hold at the fast corner, in line with the flow's own records of that
layout.

``scripts/scan_shift.sh`` on route-5's and route-top-4's final netlists passed
in 581 s: at the top, chains 0 and 1 (``core_clk``) of 16,563 and 16,567 flops
and chain 2 (``ring_clk``) of 655 flops hold all 33,785 scan flops, the top's
own chains now running behind ``u_regen3``.
