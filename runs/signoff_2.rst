Second whole sign-off runs
==========================

Partition
---------

``signoff run signoff/ic_regen.toml -j 6 --record`` was run on the partition of
run route-2 (RTL 93ebf95, flow 1389112 with the fixes of the first run: port
buffers, clock nets split to eight sinks, a 20% slew and capacitance margin in
repair, rows split at macros). It wrote ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 11 pins over; worst u_bank_arbiter.bank_enable[1]$_DFF_PN0_/D 2.797 ns (at most 2.507), _44089_/S 2.797 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 11 pins over; same pins
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   figures: die_area_um2=2.1815e+06 core_area_um2=2.1112e+06 cell_area_um2=8.5455e+05 wire_length_um=2.5949e+06
     power_mw=27.973 period_ns=8.68 setup_slack_ns=0.14609 hold_slack_ns=0.056113 timed_endpoints=44647
   SIGNOFF FAIL ic_regen (not signed off): 27 passed; failed: electrical; open: mutants

Structure, crossings, LVS and DRC (main rules; the extra rules are left to a
release run) now pass, with setup at +0.146 ns and hold at +0.056 ns. The 11
slew misses sit on one net, ``u_bank_arbiter.bank_enable[1]``, whose
extracted load the estimate's 20% margin did not cover. The next step is an
ECO stage on the routed database that resizes or buffers its driver with
sign-off's SPEF loaded.

Top
---

The top was placed, routed and streamed on the views of the first routed
partition (route-1), kept in ``build/ic_regen_route1``, and judged against them
with ``signoff run signoff/ic_top.toml -j 6 --record -D regen=build/ic_regen_route1``
(run route-top-1). Its database was written before the scan chain records were
fixed (commit with the scan.tcl change), so its final stage stopped in
``write_def``. The same change was applied to that database by a short script
before the DEF, netlist and GDS were written. The GDS was streamed before the
fix for flipped partitions, so three copies stood one partition off.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 54 crossings with no [[crossing]] entry
   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 10 pins over; worst _16663_/A0 2.678 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_ant_pipe.samples[3][4]$_DFF_P_/Q 675.5 fF (at most 600)
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row ic_top:slack: remove the row
   FAIL  equiv        5 of 6 items passed
           fail macros: 3 of 1104 macro inputs differ from the synthesised netlist: u_regen0/scan_in[0], u_regen0/scan_in[1], u_regen0/scan_in[2]
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 6 cells differ between the GDS and the database: u_regen1 (ic_regen) is not at (3444.72, 1801.17) in the GDS

Setup and hold of the top pass in both modes at every corner, as do the
clocks, the port budgets, power, IR drop, gate-level simulation, coverage and
routing. The crossings now have entries (the top's own ring node, its resets,
and the raw resets into the partitions), the slack row is removed, and the GDS
stage now places flipped partitions right. These were not run again. The
equivalence miss is the stitching itself: the top's chains are joined to the
first partition's scan inputs after synthesis, and ``[[inserted]]`` names only
ports. The remaining checks of this run (drc and the later ones) had not ended
when this record was written.

Scan shift and flat timing
--------------------------

``scripts/scan_shift.sh build/ic_regen/final.v build/ic_top/final.v`` passed:
every chain of both levels shifts, and the top's chains hold all 33,627 scan
flops (its own and the four partitions'). The first flat timing run stopped on
missing files, because sign-off names its SPEF after the kit's corner
(``slow_1p08V_125C.spef``). The script now takes either name, and the second
run gave:

.. code-block:: text

   flat: slack in ns       whole block      into a partition   out of a partition
   flat: mode  corner     setup    hold      setup    hold      setup    hold
   flat: func  slow     -0.000   0.061      4.419   0.606      1.932   0.325
   flat: func  fast      2.602   0.002      7.007   0.097      3.279   0.086
   flat: shift slow      3.061   0.061      3.061   0.607     17.592   0.325
   flat: shift fast      6.599   0.002      6.599   0.097     18.939   0.086
   flat: FAIL, reports in build/flat_timing

Each session also failed because some of the partition's exceptions, applied
under each copy, named cells that it could not find (``object 'NULL' not
found``). The flat run combines the top of route-top-1 with the partition of
route-2, whose ports are the same, so its figures mix two partition layouts.
The top's RTL comparison (``rtl``) failed on the same three scan inputs as
``equiv``.
