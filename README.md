# Simplon-ICR canceller

This is one carrier's HSUPA uplink interference canceller on IHP SG13G2. The top
level, `ic_top`, reads decoder results per user and HARQ process, skips users
below the E-DPCCH threshold and queues jobs to four copies of the hardened
partition `ic_regen`. Each partition combines failed processes' soft values
across retransmissions in three single-port soft banks, keeps passed users' bits
in a two-port regeneration queue, and regenerates every user-finger slot once a
chip (spreading, long-code scrambling and channel weighting for two antennas).
The top sums the four chip-rate streams, interpolates them through the chip
pulse filter and subtracts the result from the antenna samples held in two
alignment SRAMs. The core clock is 115.2 MHz (30 cycles a chip). A register
ring on its own 28.8 MHz clock reaches the top and each partition.

![Routed top](runs/ic_top_layout.png)

*`ic_top` from its GDS in release-5: the four partitions in the corners (soft banks and
queues in yellow), the scheduler and top datapath in the spine between them,
the two alignment SRAMs at the east end of the spine, and the 40 um channel
down the middle that carries the decoder and estimate links from the north
edge. The partition alone is in `runs/ic_regen_layout.png`.*

## Status

Both levels give SIGNOFF PASS from a clean checkout. One `make signoff` on a
fresh clone of commit 852556e (run `release-5`) rebuilt the partition and the
top at full size, and `signoff` passed on both, as did the scan shift through
every chain, flat timing across the hierarchy in both modes at both corners,
the four-state check, the floorplan checks and the stage margins. The ten
testbench runs now take 24 to 34 s together in the sign-off runs, against 40 s:
three tables of the partition that are written one entry at a time and seldom
(its configuration registers, the finger estimates and the slots' working
copies) each have one clock gate in place of one for each entry, which halves
the simulation time and costs 3,541 logic cells a partition
(`runs/bench_gating.rst`). Each level has a diode ECO stage after detailed
routing, which gives a diode to every gate within 5% of an antenna limit and,
at the top, to each partition input that the router had joined to a diode only
through Metal5 (`runs/partition_antennas.rst`). The release bars pass at both
levels, and the kit's extra DRC rules, which sign-off leaves out at this size,
pass on both levels' layouts in a separate probe.

The design is not signed off. The wire-capacitance correlation of the
estimates misses its ask at both levels after three attempts, and no
per-layer table can meet it, because the capacitance per micron on one layer
spreads by a factor of two with each net's neighbours (`runs/correlation.rst`).
A stricter reading of the kit's antenna deck, which credits a diode only where
it already joins the gate, passed on release-4 but marks five gates of the new
layouts: SRAM input gates inside two macros, which the kit's LEF figures
understate, and two hold cells on partition outputs, whose partition-side wire
the top cannot see. Both stand in `signoff/pending` with their figures. The
hand-off views of both levels are built by `make handoff`. Figures come from
the runs named, listed in `runs/index.rst` with a record of each
(`runs/release_5.rst` for the release run). The commits after 852556e change
only records and documents, so `make` finds release-5's layouts up to date.

| Target (specification) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.680 ns), slow corner, 5% OCV, 260 ps setup, 50 ps hold | sign-off setup +0.631 ns, hold +0.039 ns (`ic_regen`); setup +0.481 ns, hold +0.104 ns (`ic_top`); flat across the hierarchy setup +0.498 ns, hold +0.004 ns | release-5 |
| `combine_cycles` at most 2.0 | 1.987 | bench-8 |
| partition about 18,000 cells, `SLOTS` 20 to 30 | 33,718 logic cells at `SLOTS` = 20, 87% over (30,177 before the table gates), see `runs/slots.rst` and `runs/bench_gating.rst` | release-5 |
| top's own logic about 14,000 cells | 13,578 logic cells | release-5 |
| partition utilization 52% | 47.9% (placed cells over core less macros), die 2,299.2 x 979.0 um | release-5 |
| top outline 2:1, link pins north, antenna west, residual east, ring and scan south | die 4,658.4 x 2,328.5 um, pins as asked | release-5 |
| plain channels at most 40 um | 39.8 um | release-5 |
| partition output to filter input, SRAM read to residual pins, at most 5 cycles each | 3 cycles each (by construction) | RTL |
| static IR drop 1.5% per level | passes at both levels | release-5 |
| wire capacitance within 10% of OpenRCX for 90% of nets over 100 um | `ic_regen` 33.2% (placement), 49.6% (global route); `ic_top` 29.0% and 38.3%; the best per-layer table on release-1's routed wires reaches 52.7% and 42.0%; not met | release-5, release-1 |
| worst setup at placement and global route within 3% of the period (0.26 ns) of the extracted | met at the top's placement and global route (0.01 and 0.17 ns); not met at the partition's (0.35 and 0.36 ns) | release-5 |
| no endpoint that met its stage margin fails at the end | met at every stage of both levels (the flow's own extraction; sign-off fails no endpoint) | release-5 |
| testbench runs under 40 s together | 23.8 s (`ic_top`) and 34.4 s (`ic_regen`) in the sign-off runs beside other checks; 28.7 and 33.6 s on a loaded machine; met | signoff-top-10, signoff-regen-9, bench-7, bench-8 |
| mutants: 26 of 30, 14 of 20 in control logic | `ic_top` 28 of 30 and 19 of 20; `ic_regen` 26 of 30 and 19 of 20 | mutants-7 |
| coverage 90% of lines and branches | `ic_top` 99.49% and 99.22%, `ic_regen` 99.28% and 98.80% | mutants-7 |
| SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, from a clean checkout of 852556e, and the release bars pass | release-5, release-bars-3 |
| antennas, sign-off's check | passes at both levels; at the top it leaves out the partition inputs, whose abstract carries no gate area | release-5 |
| antennas, stricter reading of the kit's deck (a diode credited only where it already joins the gate) | five gates beyond 200: two SRAM address inputs inside the partition's queue macro (245, 207), one data input inside a top alignment SRAM (206), two hold cells on partition outputs (263, 230); passed on release-4's layouts; not met | strict-top-5, strict-regen-3 |

The RTL is frozen at commit 93ebf95. A change to the RTL after it needs a
reason from a report, a review or a failing test, written in its commit and in
`runs/`. Two changes so far, both for the bench time: the start count
(76f0577, also for the partition's mutants, `runs/start_preset.rst`) and the
table gates (fb0b8d8 and ee2bc23, `runs/bench_gating.rst`).

Open items stand in `signoff/pending` with their figures.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the
  derivation of sizes and margins.
- `doc/interface.rst`: ports, message formats, registers, regeneration
  arithmetic and reset rules.
- `doc/verification.rst`: the reference model, the testbench runs and the case
  file format.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: notes for the chip team.

## Tools

The project needs these commands on the path: `signoff` (the project's sign-off
command), `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and `python3`, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the layer map and layer properties of the kit's
OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`, which the GDS stage
and the pictures read.

## Building and testing

The test command is `make ci`. It runs three lanes side by side: the bench,
coverage and mutants of each level (`signoff run --only
lock,design,bench,coverage,mutants`, the partition tested where it stands in
the top's testbench), and a lane with the model's self-tests, the case file
check, the four-state check, the partition's flow through placement with the
placed design check and the floorplan check, and `signoff run --early` on the
placed partition and the synthesized top.

| Target | What it builds |
|---|---|
| `make tech` | technology set-up, production cell lists and wire table in `build/tech` |
| `make synth` | both levels' netlists and cell counts |
| `make place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `gds-LEVEL` | a level to that stage, with a database after each; `route-LEVEL` includes antenna repair and a diode ECO on the routed database (`5_3_eco.odb`) for every gate within `ANTENNA_MARGIN` percent (5) of an antenna limit and, at the top, for partition inputs joined to a diode only on Metal5; at the top a second slew and load repair on the finished global route (`5_1_repair.odb`) comes before detailed routing |
| `make antenna-strict-LEVEL` | the kit's antenna deck, with a diode credited only on the layers already joined to the gate, on a level's GDS (20 to 30 minutes at the top, outside `make signoff`) |
| `make views-ic_regen`, `make views-ic_top` | a level's LEF, Liberty (one corner a session), netlist, SPEF and SDC |
| `make handoff` | both levels' GDS, LEF with each pin's antenna areas, Liberty and SPEF at three corners, netlist, and `func` and `shift` SDC written out in plain commands, in `build/handoff` with their SHA-256 sums |
| `make record-LEVEL` | OpenRCX extraction of the final layout and the stage records |
| `make pnr` | the partition to GDS and views, then the top |
| `make signoff` | `make pnr` and `make handoff`, then `signoff` on both levels and the project's own checks (`scripts/signoff.sh`), which name each failed step that stands in `signoff/pending`; it fails while the correlation check does |
| `make check-floorplan-LEVEL`, `make image-LEVEL`, `make layout-image-LEVEL` | floorplan check and pictures |

A stage reruns only when the content of its inputs or settings changes
(`flow/stamp.py`). `make` uses 8 threads unless `NUM_THREADS` says otherwise,
and runs repeat exactly at a fixed count. The project's own checks are
`scripts/scan_shift.sh` (a shift through every chain at both levels),
`scripts/flat_timing.sh` (flat timing across the hierarchy in `sta`),
`scripts/xcheck.sh` (four-state control outputs after reset),
`scripts/check_floorplan.py`, `scripts/rc_correlation.py` and
`scripts/stage_margins.py`, and `scripts/antenna_strict.py` reads the stricter
antenna report. `flow/route/antenna_margin.py` lists the gates near an antenna
limit from OpenROAD's full antenna report for the ECO stage. `scripts/rc_fit.py` fits the best per-layer wire
table to a level's extraction and is not a check.
