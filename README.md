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

![Placed partition](runs/ic_regen_place.png)

*`ic_regen` after placement at `SLOTS` = 20: soft banks 0 and 1 on the north edge,
soft bank 2 and the queue on the south edge, pins at the east end of the south
edge.*

## Status

The RTL, its reference model and testbench, the constraints and the flow through
placement are in place at both levels, and both levels are placed at full size
inside the placement timing target. Neither level is routed and no whole
`signoff` run has been made, so nothing is signed off. The RTL is not frozen.
Figures below come from the runs named, which are listed in `runs/index.rst`.

| Target (specification) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.680 ns), slow corner, 5% OCV, 260 ps | placed worst slack +0.683 ns (`ic_regen`), +0.090 ns (`ic_top`), estimates with ideal clocks; not routed | place-3 |
| placed slack within 5% of the period | met at both levels | place-3 |
| `combine_cycles` at most 2.0 | 1.987 | bench, workload run |
| partition about 18,000 cells, `SLOTS` 20 to 30 | 29,012 logic cells at `SLOTS` = 20; over, see `runs/slots.rst` | synth-2 |
| top's own logic about 14,000 cells | 13,225 logic cells | synth-1 |
| partition utilization 52% | 47.6% at placement (outline 2,258 x 964 um from the netlist area) | place-3 |
| plain channels at most 40 um | 40 um | place-3 |
| partition output to filter input at most 5 cycles | 3 cycles (by construction) | RTL |
| alignment SRAM read to residual pins at most 5 cycles | 3 cycles (by construction) | RTL |
| testbench runs under 40 s together | about 160 s; not met | bench |
| mutants: 85% of 30, 70% of 20 in control logic | partition 23 of 30, top 25 of 30; control met at both | mutants-3 |
| static IR drop 1.5% per level | not measured | |
| SIGNOFF PASS at both levels | not run | |

Open items that the sign-off command reports stand in `signoff/pending`. The
main open work is routing and the whole sign-off run of both levels, faster
bench runs (about 300 fine-grained clock gates per partition make the RTL
simulation slow), better tests for the surviving mutants, and a partition that
is about 60% over its planned size.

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
command), `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`,
`klayout` and `python3`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Building and testing

The test command is `make ci`. It runs the model's self-tests, checks that the
case files match their generator, runs `signoff run --only lock,design,bench`
at both levels (the partition is tested where it stands in the top's
testbench), the four-state check, the partition's flow through placement with
the placed design check and the floorplan check, and `signoff run --early` on
the placed partition and the synthesized top.

| Target | What it builds |
|---|---|
| `make tech` | technology set-up and production cell lists in `build/tech` |
| `make synth` | both levels' netlists and cell counts |
| `make place-ic_regen`, `make place-ic_top` | floorplan, power grid, scan and placement |
| `make abstract-ic_regen` | the partition's LEF and Liberty views, one corner a session |
| `make check-floorplan-ic_regen` | the floorplan check of a placed level |
| `make early-regen`, `make early-top` | `signoff run --early` on the synthesized netlists |

A stage reruns only when the content of its inputs changes (`flow/stamp.py`).
`make` uses 4 threads unless `NUM_THREADS` says otherwise.
