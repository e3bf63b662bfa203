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

*`ic_top` from its GDS in layout 8 (route-top-13): the four partitions in the corners (soft
banks and queues in yellow), the scheduler and top datapath in the spine
between them, the two alignment SRAMs at the east end of the spine, and the
40 um channel down the middle that carries the decoder and estimate links from
the north edge. The partition alone is in `runs/ic_regen_layout.png`.*

## Status

The current layout of both levels is layout 8 (runs route-10 and
route-top-13, record `runs/release_8.rst`). It is layout 7's design with a diode
beside every pin of a hidden gate: each input of an SRAM or a partition, and
each top gate that a partition output drives. Global route places them before
routing and again after each round of repair. After detailed routing, a walk
along each such pin's wire finds the layer on which a diffusion first joins it,
and the diode ECO gives a new diode to each pin whose estimated ratio below
that layer is over 60% of the limit. The top's channels no longer get a
routing region adjustment, which had corrupted global routing's Metal3
capacity. Sign-off gives SIGNOFF PASS at both levels with `--record`
(signoff-regen-14, signoff-top-17). The stricter reading of the kit's
antenna deck, which credits a diode or a driver only on the layers already
joined to the gate and reads the metal inside the SRAMs and partitions, marks
no gate on either level's GDS (strict-regen-4, strict-top-10). `make signoff`
runs it at both levels.

The scan shift through every chain, flat timing across the hierarchy and the
release bars were last run on layout 7 (scan-10, flat-10, release-bars-5), not
on layout 8. The repeater distances pass on layout 8. The four-state check
runs on the RTL in `make ci`, which passed 12 of 12 steps on a fresh clone of
181a138 with an empty `HOME`. The fixed latencies are measured on the RTL, which is
unchanged. The kit's extra DRC rules were last run on release-6's layouts.
`make signoff` has not been run as one pass on a fresh clone of layout 8.

Release 1.0 is commit c4d14b6, run `release-6` (`runs/release_6.rst`), from
one `make signoff` on a fresh clone. Its layouts are those of the flow before
the changes above.

The design is not signed off as a whole, because the measured asks are not
all met. The misses stand in `signoff/pending` with their figures.

* Measured ask 1. The wire capacitance of the estimates is within 10% of
  OpenRCX for 28.7% (placement) and 46.1% (global route) of the partition's
  nets over 100 um and 19.6% and 34.8% of the top's, against 90%, and no
  per-layer table can meet it, because the capacitance per micron on one layer
  spreads by a factor of two with each net's neighbours (`runs/correlation.rst`).
  The worst setup at a stage is within 0.26 ns of the extracted only at
  the top's global route (+0.243 ns). Since each stage repairs to its margin, the stage's
  worst lies on paths that keep their slack, while the extracted worst lies on
  paths that lose slack later: +0.844 ns and +0.532 ns at the partition's
  placement and global route, +0.967 ns at the top's placement.
* Measured ask 2. The margins are set from the drift of release-6 (run
  drift-1, `runs/stage_margins.rst`), and no endpoint that met its stage
  margin fails at the end. Three margins are not reached at their stage:
  placement hold at both levels (placement times ideal clocks and leaves hold
  to the clock tree stage) and the top's placement setup (+1.170 ns against
  1.24 ns).

Figures come from the runs named, listed in `runs/index.rst` with a record of
each.

| Target (specification) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.680 ns), slow corner, 5% OCV, 260 ps setup, 50 ps hold | sign-off setup +0.461 ns, hold +0.108 ns (`ic_regen`); setup +0.401 ns, hold +0.157 ns (`ic_top`); flat across the hierarchy on layout 7 setup +0.457 ns, hold +0.084 ns (with the kit's cell Liberty, which reads hold about 35 ps worse than sign-off's; see `runs/flat_hold.rst`), not run on layout 8 | signoff-regen-14, signoff-top-17, flat-10 |
| `scan_en` timed in mode `shift` | sign-off setup +13.264 ns, hold +0.441 ns (`ic_regen`); setup +7.401 ns, hold +0.376 ns (`ic_top`) | signoff-regen-13, signoff-top-15 |
| `combine_cycles` at most 2.0 | 1.987 | signoff-regen-14 |
| partition about 18,000 cells, `SLOTS` 20 to 30 | 33,718 logic cells at `SLOTS` = 20, 87% over (30,177 before the table gates), see `runs/slots.rst` and `runs/bench_gating.rst` | signoff-regen-14 |
| top's own logic about 14,000 cells | 13,570 logic cells | signoff-top-17 |
| partition utilization 52% | 52.9% placed (781,440 um2 of cells over the core less the macros), 61.1% with the clock tree, hold cells and diodes | route-9 |
| partition die at most 2,120,000 um2 | 2,213.3 x 945.0 um, 2,091,550 um2 (release-5: 2,299.2 x 979.0 um) | route-9 |
| top die at most 10,220,000 um2, 2:1 outline, link pins north, antenna west, residual east, ring and scan south | 4,486.6 x 2,241.5 um, 10,056,804 um2 (release-5: 4,658.4 x 2,328.5 um), pins as asked | route-top-11 |
| plain channels at most 40 um | 39.8 um | route-top-11 |
| partition output to filter input, SRAM read to residual pins, at most 5 cycles each | 3 cycles each, measured in every bench run on the RTL by `scripts/latency.sh` | layout 7 |
| static IR drop at most 1.5% a level, 3% in all | `ic_regen` VDD 0.076%, VSS 0.078%; `ic_top` VDD 0.213%, VSS 0.188%; the worse rail of each level together 0.290% of the 3% | signoff-regen-14, signoff-top-17 |
| wire capacitance within 10% of OpenRCX for 90% of nets over 100 um | `ic_regen` 28.7% (placement), 46.1% (global route); `ic_top` 19.6% and 34.8%; the best per-layer table on release-1's routed wires reaches 52.7% and 42.0%; not met | layout 8 |
| worst setup at placement and global route within 3% of the period (0.26 ns) of the extracted | met at the top's global route (+0.243 ns); not met at the partition's placement and global route (+0.844 and +0.532 ns) and the top's placement (+0.967 ns) | layout 8 |
| setup and hold margins at placement, clock tree and global route set from the measured drift | set from release-6's drift (drift-1); reached at every stage except placement hold at both levels (-0.637 and -0.461 ns against 0.18 and 1.13 ns) and the top's placement setup (+1.170 against 1.24 ns); not met | layout 8 |
| no endpoint that met its stage margin fails at the end | met at every stage of both levels | layout 8 |
| testbench runs under 40 s together | 27.8 s (`ic_regen`) and 23.8 s (`ic_top`) of simulation in layout 7's sign-off runs; met there. Layout 8's runs read 51.4 s and 51.5 s, with routing and antenna runs on the same cores, so they don't measure the bench alone | signoff-regen-13, signoff-top-15, signoff-regen-14, signoff-top-17 |
| mutants: 26 of 30, 14 of 20 in control logic | `ic_top` 28 of 30 and 19 of 20; `ic_regen` 26 of 30 and 19 of 20 | signoff-regen-14, signoff-top-17 |
| coverage 90% of lines and branches | `ic_top` 99.49% and 99.23%, `ic_regen` 99.28% and 98.80% | signoff-regen-14, signoff-top-17 |
| SIGNOFF PASS at both levels | SIGNOFF PASS at both levels; the release bars passed on layout 7 and were not run on layout 8 | signoff-regen-14, signoff-top-17, release-bars-5 |
| antennas, sign-off's check | passes at both levels, the top counting the gates behind the partition inputs from the partition's LEF | signoff-regen-14, signoff-top-17 |
| antennas, the stricter reading of the kit's deck on each level's GDS, SRAMs and partitions included | no gate at or over 200 at either level | strict-regen-4, strict-top-10 |
| no repeater far from the net it serves | worst detour 159.6 um (`ic_regen`) and 159.1 um (`ic_top`); none over 250 um (release-5's top had eight, up to 1,059.5 um) | layout 8 |

The RTL is frozen at commit 93ebf95. A change to the RTL after it needs a
reason from a report, a review or a failing test, written in its commit and in
`runs/`. Three changes so far: the start count (76f0577, for the bench time
and the partition's mutants, `runs/start_preset.rst`), the table gates
(fb0b8d8 and ee2bc23, for the bench time, `runs/bench_gating.rst`), and the
scheduler's stale bit against a `USER` write that meets a header (fe2910d and
b03febe, from the failing bench run `stale_write`, `runs/stale_write.rst`).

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
| `make place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `gds-LEVEL` | a level to that stage, with a database after each; `route-LEVEL` includes a diode beside every pin of an SRAM's or a partition's input and of a top gate on a partition output, antenna repair, and a diode ECO on the routed database (`5_3_eco.odb`) for every gate within `ANTENNA_MARGIN` percent (5) of an antenna limit and every such pin that `flow/route/pin_joins.py` estimates over `PIN_JOIN_TARGET` percent (60) of the limit below the layer where a diffusion first joins it; at the top a second slew and load repair on the finished global route (`5_1_repair.odb`), which also gives far clock sinks a leaf buffer, comes before detailed routing, and `gds-ic_top` adds a buffer beside each driver whose net the extracted routed top finds over a slew or load limit with 5% margin, then a second diode ECO round for the pins still over that estimate (`5_4_drv.odb`) |
| `make antenna-strict-LEVEL` | the kit's antenna deck with a diode or a driver credited only on the layers already joined to the gate, on a level's GDS with its SRAMs and partitions (20 to 30 minutes at the top); part of `make signoff` |
| `make views-ic_regen`, `make views-ic_top` | a level's LEF with each pin's antenna areas, Liberty (one corner a session), netlist, SPEF and SDC; the top is built on the partition's |
| `make handoff` | both levels' GDS, LEF, Liberty and SPEF at three corners, netlist (copied unchanged from the views), and `func` and `shift` SDC written out in plain commands, in `build/handoff` with their SHA-256 sums |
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
`scripts/latency.sh` (the two fixed latencies on the RTL),
`scripts/repeater_distance.py` (repeaters far from their nets),
`scripts/check_floorplan.py`, `scripts/rc_correlation.py` and
`scripts/stage_margins.py`, and `scripts/antenna_strict.py` reads the stricter
antenna probe's report. `flow/route/antenna_margin.py` lists the gates near an antenna
limit from OpenROAD's full antenna report for the ECO stage, and
`flow/route/pin_joins.py` lists the hidden-gate pins whose diode joins high;
the stricter reading, not these lists, is the check. `scripts/rc_fit.py` fits the best per-layer wire
table to a level's extraction and is not a check.
