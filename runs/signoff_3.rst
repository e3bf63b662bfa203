Third whole sign-off runs
=========================

Both runs are whole ``signoff run`` invocations on the RTL of commit 93ebf95,
before the start-count preset was merged. Neither level signs off.

Partition, route-4
------------------

``signoff run signoff/ic_regen.toml -j 6 --out build/signoff/ic_regen-4``, on
route-4: the flow of commit 1d5b53d, whose repair at global route keeps 40% of
the slew and load limits free. The partition's placement and clock tree are
route-2's (the stages repeat exactly), and global and detailed routing are new.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 527 s
           fail pending/*: nothing fails under the pending row ic_regen:electrical: remove the row
   OPEN  mutants      1 of 2 items passed, 1990 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 14302, recorded as 14292 (within 0.02)
           fail setup_slack_ns: 0.94836, recorded as 0.14609 (within 0.174)
   figures: ... power_mw=27.961 period_ns=8.68 setup_slack_ns=0.94836 hold_slack_ns=0.035053 ...
   SIGNOFF FAIL ic_regen (not signed off): 27 passed; failed: electrical, record; open: mutants

Every electrical item passed, and the only electrical failure is the open item
that the run no longer needed. The slow corner's slew misses of route-2 (11
pins, worst 2.797 ns) are gone. Routing, DRC, LVS, crossings, IR drop, gate
simulation and timing pass. Setup slack rose from +0.146 ns to +0.948 ns,
because the repaired ``nand3_1`` on the worst path no longer drives 0.2 pF at
2.8 ns of slew. Hold slack is +0.035 ns. The record check compares with the
figures of route-2 in ``runs/signoff.csv``, which this run did not rewrite.
The mutants stay at 24 of 30 on this RTL. The start count brings them to 26 of
30 (``runs/start_preset.rst``).

The flow's own extraction, now at 1.12 times the nominal capacitance at the
slow corner as sign-off's is, gives +0.863 ns setup (slow) and +0.005 ns hold
(fast) on the final layout.

Route-3, the routed-database ECO, was also run whole and failed routing (7,507
Metal2 minimum-area errors) and DRC (three M2.b spacing errors), see
``runs/route_eco.rst``.

Top, route-top-1
----------------

``signoff run signoff/ic_top.toml -j 6 -D top=build/ic_top_route1 -D
regen=build/ic_regen_route1``: the top of the second session (route-top-1,
built on the first routed partition's views), with its GDS streamed again
after the fix for flipped partitions. The top of the current flow and
partition did not reach GDS in this session.

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 197 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst _16663_/A0 2.678 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_ant_pipe.samples[3][4]$_DFF_P_/Q 675.5 fF (at most 600)
   OPEN  equiv        5 of 6 items passed, 292 s
           fail macros: 3 of 1104 macro inputs differ from the synthesised netlist: u_regen0/scan_in[0], ...
   ERROR lvs          11 of 12 items passed, 1025 s
           error inside/ic_regen: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   OPEN  rtl          5 of 6 items passed, 2552 s
   PASS  mutants      2 of 2 items passed, 3744 s
   FAIL  drc          3 of 6 items passed, 6482 s
           fail rule/M1.b: 992 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (4293.28, 1507.92) in ic_top, ...
           fail rule/M1.e: 16 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm ...' at (413.32, 782.71) in ic_top, ...
           fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: ...' at (4507.97, 2114.04) in ic_top, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail ic_regen: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ic_top: run once with --record, and commit it
   figures: ... power_mw=23.341 period_ns=8.68 setup_slack_ns=0.49174 hold_slack_ns=0.035958 ...
   SIGNOFF FAIL ic_top (not signed off): 24 passed; failed: drc, lvs, levels, record; open: equiv, rtl, electrical

Crossings now pass with the entries added after the first run, and the GDS
cells match the database. Setup and hold pass in both modes at every corner,
as do routing, IR drop, power, gate simulation, coverage and the mutants.

What failed and why:

- ``lvs`` and ``levels``: the partition GDS inside this top is route-1's, which
  no partition run judged. A top built on a partition that has its own whole
  run clears both.
- ``drc``: Metal1 spacing near the east and west ends of the spine, and
  off-grid Metal1 pin shapes at the north-east corner. These were not traced in
  this session. The top's DRC had never run to its end before (about 108
  minutes here).
- ``equiv`` and ``rtl``: the old scan order, which the flow has since changed
  (``runs/route_eco.rst``).
- ``electrical``: the same 10 slew and 10 load misses as the first run. The
  flow now repairs with 40% margins at global route, which cleared the
  partition's misses.
- ``record``: no row for the top in ``runs/signoff.csv`` yet.

The top on the current flow (new scan order, route-2 views) was taken through
global route with no overflow and a legal placement, and stopped there.
