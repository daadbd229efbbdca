# Chengdu-HDRF

Chengdu-HDRF is the HDR fuser on the logic die of a stacked event-frame
sensor. It blends the short and long exposures of every image row into 20-bit
linear HDR pixels, and it counts the sensor's events per 2x2-pixel cell so that
moving cells take less of the long exposure. Four identical hardened
partitions (`hdrf_quad`), one per 960-column quadrant, and a top (`hdrf_top`)
with the threshold estimator, an AHB-Lite register block and four AXI4-Stream
outputs make up the block. It is built in ASAP7 for a 1.41 GHz core clock.

![Top level after routing: four partitions (the two on the east mirrored), the TSV keep-out on the south edge, the estimator RAMs above it and the north strip](doc/layout_top.png)

## Targets and results

Sign-off figures come from the fourth whole `signoff run` of each level: run
25 for the partition (commit 3773ad2, SIGNOFF OPEN, only the mutant draw
open) and run 26 for the top (commit ac74c99, with the `core_clk` trunk and
the denser supply grid, SIGNOFF OPEN, only the levels item open, which reads
the partition's run). The partition's GDS is byte for byte the same at both
commits. The flat checks (`make flat-checks`) were not run on runs 25 and 26,
so the flat figures below are still those of runs 23 and 24 on the earlier
layout of f21d1a5 and are marked so. All runs are recorded in
[runs/](runs/README.rst) (records 14 to 16). The SRAM views are typical only,
so every figure on an SRAM path, and power and IR drop, is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, partition | >= 0 | +34.7 ps func, +1996 ps shift | sign-off, run 25 |
| Hold, both modes, FF, partition | >= 0 | +9.7 ps | sign-off, run 25 |
| Setup, both modes, SS, top (partition views) | >= 0 | +2.8 ps | sign-off, run 26 |
| Hold, both modes, FF, top (partition views) | >= 0 | +8.5 ps | sign-off, run 26 |
| Flat setup and hold, func and shift, SS and FF | >= 0 | not run on runs 25 and 26 (listed); runs 23 and 24: setup +12.8 ps, hold +9.5 ps (func), shift +1511 ps, +9.5 ps; trunk trial on the flow's extraction: setup -1.5 ps on five tready inputs | `flat-timing-*` |
| Per-port capture, all 34 bits of all four ports | slack > 0 at SS and FF, spread 60 ps | runs 23 and 24 (not run on 25 and 26): setup +98.3 ps, hold +73.4 ps, spread 1.5 ps on each instance | `port-capture` |
| core_clk insertion and skew, flat | 650 ps, 120 ps | trunk trial on the flow's extraction (record 14): 570.8 ps, 39.7 ps at SS; runs 23 and 24 without the trunk: 589.6 ps, 74.1 ps | `clock-trees` |
| rx_clk insertion and skew, pin to capture | 380 ps, 60 ps | runs 23 and 24: 277.5 ps, 11.6 ps on each of the four ports | `clock-trees` |
| Static IR drop, per level | 1.0% partition, 1.5% top | 0.63% partition; top 1.34% VDD and 1.17% VSS | sign-off, runs 25 and 26 |
| Static IR drop, summed | 2.5% per rail | not run on runs 25 and 26 (listed); their figures add to 1.97% VDD and 1.80% VSS | `ir-sum` |
| SLVT share | 35% or less | runs 23 and 24: 8.1% partition, 2.8% top, 7.6% chip | `slvt-share` |
| Starting utilization | 62% | 60.0% of the partition at floorplan | floorplan check |
| Die area | 35,200 um2 partition, 221,300 um2 top | 35,175 um2, 221,253 um2 | sign-off goals, runs 25 and 26 |
| Channels between partitions | 12 um or less | 6.91 to 6.95 um, four channels | `floorplan-top` |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as set and checked | floorplan check, sign-off routing |
| DRC, LVS | no class of error beyond a stock block's | passed at both levels; each deck judged 20% of its windows (76 of 378 and 448 of 2240) | sign-off, runs 25 and 26 |
| Flood drops | 0 | 0 | bench `+test=workload`, sign-off bench |
| Flood rate | 1.99 or more | 2.000 events per rx cycle | bench `+test=workload` |
| Coverage | 90% lines and branches | 99.7% and 98.5% partition, 99.6% and 98.6% top | sign-off coverage, runs 25 and 26 |
| Mutants | 85% of 30, 70% of 20 in control | partition 22 of 30 in run 25, 23 of 30 with the commit race in the bench (listed); top 27 of 30 and 17 of 20 in run 26 | sign-off mutants |
| Power (workload, TT) | none | 126.5 mW a partition, 564.3 mW the block, estimates | sign-off power, runs 25 and 26 |
| Synthesized cells | plan 68,000 and 26,000 | 103,480 a partition, 38,304 top | sign-off size |

The partition's synthesized cell area is 22,077 um2 with its scan flops, and
its die is 131.328 x 267.840 um (35,175 um2, goal 35,200); the top's die is
696.816 x 317.520 um (221,244 um2, goal 221,300). Both outlines were set at
RTL freeze from the synthesized area at 62% utilization and are now fixed
numbers in the floorplan scripts, which warn if the synthesized area would
need more.

## Status

RTL freeze is declared at commit 43d5a5e: later RTL changes need a reason
from a report, a review or a failing test. Neither level is signed off.

Closed:
- The specification, the interface (now with what every output holds while
  its valid is low and in reset), the design review table with two review
  rounds of the rule for long rows cut short ([doc/](doc/)), the reference
  model, and the RTL of every unit.
- The bench: twelve runs of the top and three of the partition alone, all
  passing on the RTL and on the synthesized and routed netlists, every output
  checked in every cycle, coverage above the bar.
- A long row cut short no longer stalls dispatch: a long row is skipped and
  counted while more than 16 padding words of an earlier cut row are still to
  be sent (specification, rows cut short).
- Equivalence of both levels runs with every unknown of the RTL free; the RTL
  defines every value that it reads.
- The sensor capture window: the partition gives every bit the same matched
  path and keeps the repairs off it, and the top has one buffer beside every
  sensor pin and every `rx_clk`, so the top's port buffer item passes.
- The partitions' `core_clk` pins are hung so that their registers arrive
  with the top's own, which the port budgets count from.
- Constraints for `func` and `shift` at both levels, the flow of both levels
  to GDS, the hand-off views (`make handoff`, checked by
  `scripts/check_handoff.py`), the integration notes
  ([doc/integration.rst](doc/integration.rst)), and CI through detailed
  routing.
- The project's own checks: scan shift through every chain, the four-state
  reset simulation, equivalence of both routed netlists, flat timing, the
  port capture report, flat clock trees, SLVT share, utilization and channels,
  and the summed IR drop, each seen to fail on the bad inputs in
  `tests/cases/` (`make netlist-bad-inputs`, `make flat-bad-inputs`,
  `make handoff-bad-inputs`).

Closed since runs 23 and 24: the top's `core_clk` runs as the specification's
trunk along the north strip (record 14), and the top's grid carries the
partitions' current within the top's 1.5% share (record 15; run 26 reads
1.34% and 1.17%).

Open, each listed in `signoff/pending` with its figure:

- The partition's mutant draw: 22 of 30 in run 25, 23 of 30 with the commit
  race in the bench (22 by the top's bench alone, which binds at a release).
  The survivors are argued in the pending row as out of reach of the
  specification's inputs.
- The top's levels item, which reads the partition's run as OPEN.
- The flat checks and the summed IR drop were not run on runs 25 and 26. In
  the trial of the trunk, flat setup missed by 1.5 ps on five `tready` inputs.
- The flow's own extraction reads -0.8 ps of setup on the routed top, where
  the sign-off reads +2.8 ps.
- The hand-off views and the release run were not made from runs 25 and 26.
- The top's DRC deck has judged a fifth of its windows in each run. Other
  `--seed` values were not run.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources, bench, mutants and coverage, the flow at full size through detailed routing at both levels, the early sign-off of each placed level, the floorplan check, and the scan shift and reset simulations and equivalence of both routed netlists |
| `make place`, `make route`, `make gds` | the flow of both levels up to that stage, into `build/` |
| `make handoff` | the hand-off views of each level in `build/LEVEL/handoff/`: GDS, DEF, netlists, SPEF a corner, stand-alone SDC for both modes, the scan description, the port capture report, and the partition's LEF and Liberty at SS, TT and FF, all held against each other by `scripts/check_handoff.py` |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, then the project's own checks |
| `make release` | both levels to GDS, the whole sign-off run of each level under the release bars (which also hold the figures to `runs/signoff.csv`), then the hand-off views and the project's own checks |
| `make flat-checks` | flat timing, port capture, clock trees, SLVT share, floorplan and summed IR drop, from both levels' sign-off runs |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. It also needs
OpenROAD, Verilator, Yosys and KLayout, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and use by step are in
[tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench, the SRAM simulation models and the reference model |
| `constraints/` | SDC for the `func` and `shift` modes at both levels |
| `flow/`, `tools/` | the layout stages as OpenROAD scripts, and the tool layer |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks, and the bad inputs that each is seen to fail on |
| `doc/` | the specification, the interface, the design review, the integration notes |
| `runs/` | the run table and the records of the runs that decided something |
