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

*`ic_top` from its GDS: the four partitions in the corners (soft banks and
queues in yellow), the scheduler and top datapath in the spine between them,
the two alignment SRAMs at the east end of the spine, and the 40 um channel
down the middle that carries the decoder and estimate links from the north
edge. The partition alone is in `runs/ic_regen_layout.png`.*

## Status

Both levels are routed to GDS by the project's flow at full size, and each has
had whole `signoff` runs. Neither signs off yet. The partition's route-4
passes every check but its mutants on the frozen RTL and the record of its
figures. The top's latest whole run judged route-top-1, built on the first
partition's views with the old scan order, and fails DRC, LVS and levels (its
partition GDS had no run of its own), with equiv, rtl and electrical open. The
RTL has since gained the start-count preset (after the freeze, for the
bench-time miss), so both layouts must be built again on it. Figures come from
the runs named, listed in `runs/index.rst` with a record of each.

| Target (specification) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.680 ns), slow corner, 5% OCV, 260 ps setup, 50 ps hold | sign-off setup +0.948 ns, hold +0.035 ns (`ic_regen`, route-4); setup and hold pass in both modes at every corner (`ic_top`, route-top-1) | signoff runs 3 |
| `combine_cycles` at most 2.0 | 1.987 | bench-3 |
| partition about 18,000 cells, `SLOTS` 20 to 30 | 29,998 logic cells at `SLOTS` = 20, 67% over, see `runs/slots.rst` | gate-1 |
| top's own logic about 14,000 cells | 13,261 logic cells | gate-1 |
| partition utilization 52% | 47.7% (placed cells over core less macros), die 2,263.2 x 963.9 um | route-2 |
| top outline 2:1, link pins north, antenna west, residual east, ring and scan south | die 4,586.4 x 2,294.5 um, pins as asked | route-top-1 |
| plain channels at most 40 um | 39.8 um | route-top-1 |
| partition output to filter input, SRAM read to residual pins, at most 5 cycles each | 3 cycles each (by construction) | RTL |
| static IR drop 1.5% per level | passes at both levels | signoff runs 2 |
| wire capacitance within 10% of OpenRCX for 90% of nets over 100 um | 45.1% (placement), 41.2% (global route); not met | route-2 |
| worst setup at placement and global route within 3% of the extracted | global route met (0.08 ns), placement not (0.50 ns) | route-2 |
| no endpoint that met its stage margin fails at the end | met at every stage (the flow's own extraction) | route-2 |
| testbench runs under 40 s together | about 105 s; not met, the frames run alone takes 78 s | bench-4 |
| mutants: 26 of 30, 14 of 20 in control logic | `ic_top` 28 of 30 and 19 of 20; `ic_regen` 26 of 30 and 19 of 20 | mutants-5 |
| coverage 90% of lines and branches | above 98% at both levels | coverage-1 |
| SIGNOFF PASS at both levels | not yet, see `signoff/pending` | |

The RTL is frozen at commit 93ebf95. A change to the RTL after it needs a
reason from a report, a review or a failing test, written in its commit and in
`runs/`. The one change so far is the start count (76f0577), for the bench
time and the partition's mutants (`runs/start_preset.rst`).

Open items stand in `signoff/pending` with their figures. The next work is an
ECO stage for the slew and capacitance misses at both levels, the top's next
whole run on the current partition, a rebuild of both levels from the current
RTL, and the bench time: the bench is held at about 105 s by the frame of
38,400 chips that the frames run's release and job-change checks need and by
the clock gates' cost in simulation (`runs/bench_profile.rst`,
`runs/start_preset.rst`).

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
| `make place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `gds-LEVEL` | a level to that stage, with a database after each; `route-LEVEL` includes antenna repair |
| `make views-ic_regen` | the partition's LEF, Liberty (one corner a session), netlist, SPEF and SDC |
| `make record-LEVEL` | OpenRCX extraction of the final layout and the stage records |
| `make pnr` | the partition to GDS and views, then the top |
| `make signoff` | `make pnr`, then `signoff` on both levels and the project's own checks (`scripts/signoff.sh`) |
| `make check-floorplan-LEVEL`, `make image-LEVEL`, `make layout-image-LEVEL` | floorplan check and pictures |

A stage reruns only when the content of its inputs or settings changes
(`flow/stamp.py`). `make` uses 8 threads unless `NUM_THREADS` says otherwise,
and runs repeat exactly at a fixed count. The project's own checks are
`scripts/scan_shift.sh` (a shift through every chain at both levels),
`scripts/flat_timing.sh` (flat timing across the hierarchy in `sta`),
`scripts/xcheck.sh` (four-state control outputs after reset),
`scripts/check_floorplan.py`, `scripts/rc_correlation.py` and
`scripts/stage_margins.py`.
