# Chengdu-HDRF

Chengdu-HDRF is the HDR fuser on the logic die of a stacked event-frame
sensor. It blends the short and long exposures of every image row into 20-bit
linear HDR pixels, and it counts the sensor's events per 2x2-pixel cell so that
moving cells take less of the long exposure. Four identical hardened
partitions (`hdrf_quad`), one per 960-column quadrant, and a top (`hdrf_top`)
with the threshold estimator, an AHB-Lite register block and four AXI4-Stream
outputs make up the block. It is built in ASAP7 for a 1.41 GHz core clock.
Release 1.1 adds a frame interrupt to the top, made as a functional ECO on
the routed top of release 1.0 (`eco/`).

![Top level after routing: four partitions (the two on the east mirrored), the TSV keep-out on the south edge, the estimator RAMs above it and the north strip](doc/layout_top.png)

## Targets and results

Sign-off figures come from the fifth whole `signoff run` of each level, both
from an empty build of commit 00361ae: run 30 for the partition (SIGNOFF
OPEN, only the mutant draw open) and run 31 for the top (SIGNOFF OPEN, only
the levels item open, which reads run 30). The flat checks (`make
flat-checks`) and the hand-off views (`make handoff`) were made from the same
build, and the release runs 32 and 33 from commit b8f7497, which adds only
run 31's figures to `runs/signoff.csv` (run record 18 in
[runs/](runs/README.rst)). The SRAM views are typical only, so every figure
on an SRAM path, and power and IR drop, is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, partition | >= 0 | +34.7 ps func, +1996.5 ps shift | sign-off, run 30 |
| Hold, both modes, FF, partition | >= 0 | +9.7 ps | sign-off, run 30 |
| Setup, both modes, SS, top (partition views) | >= 0 | +13.0 ps func, +1380.4 ps shift | sign-off, run 31 |
| Hold, both modes, FF, top (partition views) | >= 0 | +8.5 ps | sign-off, run 31 |
| Flat setup and hold, func and shift, SS and FF | >= 0 | func setup +5.8 ps (SS), hold +8.2 ps (FF); shift +1629.3 ps, +8.2 ps | `flat-timing-*`, runs 30 and 31 |
| Per-port capture, all 34 bits of all four ports | slack > 0 at SS and FF, spread 60 ps | setup +90.6 ps, hold +74.1 ps, spread 1.5 ps at most, on each instance | `port-capture`, runs 30 and 31 |
| core_clk insertion and skew, flat | 650 ps, 120 ps | 593.4 ps, 46.2 ps at SS | `clock-trees`, runs 30 and 31 |
| rx_clk insertion and skew, pin to capture | 380 ps, 60 ps | 274.2 ps, 16.1 ps at most, on each of the four ports | `clock-trees`, runs 30 and 31 |
| Static IR drop, per level | 1.0% partition, 1.5% top | 0.63% partition; top 1.34% VDD and 1.17% VSS | sign-off, runs 30 and 31 |
| Static IR drop, summed | 2.5% per rail | 1.96% VDD, 1.80% VSS | `ir-sum`, runs 30 and 31 |
| SLVT share | 35% or less | 8.3% partition, 1.8% top, 7.7% chip | `slvt-share`, runs 30 and 31 |
| Starting utilization | 62% | 60.1% of the partition at floorplan | floorplan check |
| Die area | 35,200 um2 partition, 221,300 um2 top | 35,175 um2, 221,253 um2 | sign-off goals, runs 30 and 31 |
| Channels between partitions | 12 um or less | 6.912 to 6.948 um, four channels | `floorplan-top` |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as set and checked | floorplan check, sign-off routing |
| DRC, LVS | no class of error beyond a stock block's | passed at both levels; the deck judges a fifth of the windows a run; over all draws 226 of 378 windows (59.8%) of the partition and 845 of 2240 (37.7%) of the top were judged | sign-off, runs 30 and 31, and further `--seed` draws (record 18) |
| Flood drops | 0 | 0 | sign-off bench, runs 30 and 31 |
| Flood rate | 1.99 or more | 2.000 events per rx cycle | sign-off bench, runs 30 and 31 |
| Coverage | 90% lines and branches | 99.7% and 98.5% partition, 99.6% and 98.6% top | sign-off coverage, runs 30 and 31 |
| Mutants | 85% of 30, 70% of 20 in control | partition 23 of 30 (22 by the top's bench alone, which binds at a release) and 19 of 20; top 27 of 30 and 17 of 20 | sign-off mutants, runs 30 and 31 |
| Power (workload, TT) | none | 126.5 mW a partition, 564.4 mW the block, estimates | sign-off power, runs 30 and 31 |
| Synthesized cells | plan 68,000 and 26,000 | 103,480 a partition, 38,304 top | sign-off size, runs 30 and 31 |

The partition's synthesized cell area is 22,077 um2 with its scan flops, and
its die is 131.328 x 267.840 um (35,175 um2, goal 35,200); the top's die is
696.816 x 317.520 um (221,253 um2, goal 221,300). Both outlines were set at
RTL freeze from the synthesized area at 62% utilization and are now fixed
numbers in the floorplan scripts, which warn if the synthesized area would
need more.

## Status

RTL freeze is declared at commit 43d5a5e: later RTL changes need a reason
from a report, a review or a failing test, and the change of release 1.1 is
an ECO whose RTL stands in `eco/` as a patch. No level is signed off: the
partition's mutant draw misses its bar, and the levels items of the top and
of the ECO'd top read the partition's run.

Closed:
- The specification, the interface (with what every output holds while its
  valid is low and in reset), the design review table with two review rounds
  of the rule for long rows cut short ([doc/](doc/)), the reference model,
  and the RTL of every unit.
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
- The top's `core_clk` runs as the specification's trunk along the north
  strip (record 14), and its grid carries the partitions' current within the
  top's 1.5% share (record 15).
- The partitions' `core_clk` pins are hung so that their registers arrive
  with the top's own, which the port budgets count from, and the top's
  routed stage repairs setup to 10 ps, which covers the 5.9 ps by which the
  chip's mean arrival trails the top's (records 17 and 18): every flat check
  passes on runs 30 and 31.
- Constraints for `func` and `shift` at both levels, the flow of both levels
  to GDS, the hand-off views (`make handoff`, checked by
  `scripts/check_handoff.py`), the integration notes
  ([doc/integration.rst](doc/integration.rst)), and CI through detailed
  routing.
- ECO 1 (release 1.1): the frame interrupt, specified and made as patches
  and a stage script on the 1.0 routed top; its whole sign-off run 35 is
  OPEN on its levels item alone, and every project check of it passes.
- The project's own checks: scan shift through every chain, the four-state
  reset simulation, equivalence of both routed netlists, flat timing, the
  port capture report, flat clock trees, SLVT share, utilization and channels,
  and the summed IR drop, each seen to fail on the bad inputs in
  `tests/cases/` (`make netlist-bad-inputs`, `make flat-bad-inputs`,
  `make handoff-bad-inputs`), and all passing on runs 30 and 31.

Open, each listed in `signoff/pending` with its figure:

- The partition's mutant draw: 23 of 30 in run 30, 22 by the top's bench
  alone, which binds at a release (bar 26). The survivors are argued in the
  pending row as out of reach of the specification's inputs.
- The levels items of the top and of the ECO'd top, which read the
  partition's run as OPEN.

Also open, and not sign-off items: the 1.0 top's DRC deck has judged 37.7%
of its windows over three draws (record 18), the partition's 59.8% over
five, and the ECO'd top's 56.2% over six; the six flops of ECO 1 are on no
scan chain.

## Release 1.0

Release 1.0 is the layout of commit 00361ae, with its release runs on
b8f7497. It is not signed off. Its GDS files have these sha256:

| GDS | sha256 |
|---|---|
| `build/quad/final.gds` (`hdrf_quad`) | `ced69c992b46cad3c6c115db7f74962572470b7213fa770592adddf22853fbf7` |
| `build/top/final.gds` (`hdrf_top`, partitions merged) | `77efd059437c169f670ee0aa2e8fcc70d1765ffe5777653a643cfbf9685f306a` |

The `rtl/`, `tb/`, `model/`, `constraints/` and `flow/` of 1.0 are unchanged
since, and `make gds` from an empty build gave both files byte for byte on
clean checkouts of 8925c6e and of 8d018ab (run record 19).
Commit c455059 later changed only how the bench's reference model reads the
head of a queue, after one Verilator build dereferenced an empty queue; CI's
bench, mutant and coverage checks of both levels on it gave the figures of
runs 30 and 31 (record 18), and the release runs were not repeated.

- What it contains: the RTL, bench and reference model; the constraints for
  `func` and `shift` at both levels; the flow to GDS; and the hand-off views
  of `make handoff` (GDS with the four partitions merged, DEF, routed
  netlists with scan, SPEF at SS, TT and FF, stand-alone SDC, the partition's
  LEF and Liberty at SS, TT and FF, the scan description and the port capture
  report), whose check passed at both levels, with the integration notes in
  [doc/integration.rst](doc/integration.rst).
- `hdrf_quad`: SIGNOFF OPEN in run 30 (only the mutant draw open) and
  SIGNOFF FAIL under the release bars in run 32, on the mutant draw alone:
  22 of 30 by the top's bench, bar 85%.
- `hdrf_top`: SIGNOFF OPEN in run 31 and SIGNOFF FAIL under the release bars
  in run 33, on its levels item alone, which reads the partition's run as
  OPEN. Its own mutant draw passes (27 of 30), and every figure of both
  release runs equals the recorded one.
- Still listed in `signoff/pending`: the partition's mutant draw (23 of 30
  with both benches, 22 by the top's bench alone; each survivor is argued
  there) and the top's levels item that reads it.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1 on the top: `STATUS[2]` (FRAME) and
`IRQ_EN[2]` raise `irq` once a frame, from port 0's first beat of each frame
(specification, frame interrupt; interface, register map). It changes the
top alone. The partitions keep the 1.0 layout, views and GDS byte for byte,
and the 1.0 sources still rebuild 1.0 (`make gds`). `eco/` holds the RTL,
model, bench and constraints patches, which make applies to a copy under
`build/eco1/src`; the netlist comparison (`eco/netlist_diff.py`); and the
stage script on the 1.0 routed top (`eco/eco1.tcl`). The ECO'd top is
signed off by `signoff/hdrf_top_eco1.toml`, which includes the top's locked
limits, freezes ports, pins, outline, placement and clock tree against the
1.0 routed DEF, and bounds what the ECO may disturb (run record 19).

The figures below are from run 35, the whole sign-off run of the ECO'd top
on commit 571a0e5 from a clean checkout (SIGNOFF OPEN, 29 checks passed, only
the levels item open, which reads the partition's run 30 on the same
partition GDS and RTL), and from the project's checks on it. ECO'd top GDS
sha256 `9666f4fae72ddd5ea67c0fae634369e2d3f402ef9a8c60653e398d5ae56ba55f`.

| Target | Limit or goal | 1.0 top (run 31) | ECO'd top (run 35) |
|---|---|---|---|
| Setup, func, SS / FF | >= 0 | +13.0 / +163.6 ps | +14.0 / +163.5 ps |
| Hold, func, SS / FF | >= 0 | +27.2 / +8.5 ps | +27.2 / +8.5 ps |
| Setup, shift, SS | >= 0 | +1380.4 ps | +1380.4 ps |
| Hold, shift, FF | >= 0 | +8.5 ps | +8.5 ps |
| Static IR drop, top | 1.5% | 1.34% | 1.34% |
| Mutants, own draw | 85% of 30, 70% of 20 | 90%, 85% | 90%, 90% |
| Coverage, lines and branches | 90% | 99.6%, 98.6% | 99.6%, 98.7% |
| Cells placed | | 49,302 | 49,430 |
| Cell area | | 7,842.8 um2 | 7,854.3 um2 |
| Power (workload, TT) | none | 564.4 mW, estimate | 564.4 mW, estimate |
| 1.0 cells moved or resized | 0 | | 0, 0 |
| Cells removed | 8 | | 8 |
| Cells added | 147 | | 136 |
| Nets rerouted | 230 | | 202 |
| DRC, LVS | no class beyond a stock block's | pass | pass |

The project's checks on the ECO'd top with the partition (runs 35 and 30),
made in the same checkout, all pass, as on 1.0 (1.0's figures in brackets):

| Check | Limit | ECO'd top with the partition |
|---|---|---|
| Flat setup and hold, func | >= 0 | setup +5.7 ps at SS (+5.8), hold +8.2 ps at FF (+8.2) |
| Flat setup and hold, shift | >= 0 | +1629.3 ps, +8.2 ps (the same) |
| Port capture, all 34 bits of all four ports | slack > 0, spread 60 ps | setup +90.6 ps, hold +74.1 ps, spread 1.5 ps at most (the same) |
| core_clk insertion and skew, flat | 650 ps, 120 ps | 594.2 ps, 46.2 ps (593.4, 46.2) |
| rx_clk insertion and skew | 380 ps, 60 ps | 274.2 ps, 16.1 ps (the same) |
| Static IR drop, summed | 2.5% per rail | 1.96% VDD, 1.80% VSS (the same) |
| SLVT share | 35% | 1.8% top, 7.7% chip (the same) |
| Scan shift, every chain | all 68 | 68 of 68; the six new flops are on no chain |
| Reset simulation, control outputs known | all | 16 of 16 (83 bits) |
| Equivalence with the patched RTL | equivalent | EQUIVALENT |
| Hand-off (`make handoff-eco1`) | every item | 21 of 21 |

- `hdrf_top_eco1`: SIGNOFF OPEN in run 35 on its levels item alone, as the
  1.0 top's. Its equivalence against the resynthesized patched RTL, its
  frozen items and its goals pass.
- `make signoff` was not run whole at one commit in this release: run 35
  stands for the ECO'd top, and runs 30 and 31 (00361ae) for the partition
  and the 1.0 top, whose GDS files a clean checkout of 8d018ab rebuilds byte
  for byte. No release-bar runs were made for 1.1.
- Still listed in `signoff/pending`: the partition's mutant draw (23 of 30
  with both benches, 22 by the top's bench alone, bar 85%; each survivor is
  argued there), limited by survivors that the specification's inputs can't
  reach, and the levels items of both tops, which read it.
- The bench's twelve runs now take 43 s together, over the 40 s that the
  sign-off asks for speed; the commit run grew from 21 to 30 us of
  simulated time.
- The six flops that the ECO adds are on no scan chain, so scan can't test
  them; the chains and the scan description stay those of 1.0.
- DRC of the ECO'd top, every draw passing: run 35's own draw and `--seed`
  draws 2 to 6 on the same GDS judged 1,260 of its 2240 windows (56.2%,
  counted by `scripts/drc_windows.py`, which can be off by a few windows;
  run record 19). Seed 7 was still running when this landed and is not
  counted.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources, bench, mutants and coverage, the flow at full size through detailed routing at both levels, the early sign-off of each placed level, the floorplan check, and the scan shift and reset simulations and equivalence of both routed netlists; for ECO 1, the sign-off checks of its patched sources and bench, its stage on the 1.0 routed top through detailed routing, and the equivalence of its routed netlist |
| `make place`, `make route`, `make gds` | the flow of both levels up to that stage, into `build/`: the layout of release 1.0 |
| `make eco1` | ECO 1 (release 1.1): the patches of `eco/` applied to a copy in `build/eco1/src`, its synthesis, the netlist comparison, the stage on the 1.0 routed top, and its GDS with the partitions merged |
| `make handoff` | the hand-off views of each level in `build/LEVEL/handoff/`: GDS, DEF, netlists, SPEF a corner, stand-alone SDC for both modes, the scan description, the port capture report, and the partition's LEF and Liberty at SS, TT and FF, all held against each other by `scripts/check_handoff.py` |
| `make signoff` | every level and ECO 1 from a clean checkout to GDS, the whole sign-off run of the partition, the top and the ECO'd top, then the project's own checks on 1.0 and on the ECO'd top with the partition |
| `make release` | the same runs under the release bars (which also hold the figures to `runs/signoff.csv`), then the hand-off views and the project's own checks |
| `make flat-checks`, `make flat-checks-eco1` | flat timing, port capture, clock trees, SLVT share, floorplan and summed IR drop, from the partition's sign-off run and the top's or the ECO'd top's |
| `make handoff-eco1`, `make netlist-checks-eco1` | the hand-off views of the ECO'd top in `build/eco1/handoff/`, and its equivalence, scan shift and reset simulation |

`make ci` took 32 minutes on a clean checkout of 8d018ab with an empty HOME
(run record 19). The ECO's mutants and coverage, the whole sign-off runs
with their gate-level simulation, timing, power, IR, DRC and LVS, the
hand-off views and the flat checks run only in `make signoff`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. It also needs
OpenROAD, Verilator, Yosys, KLayout and the z3 solver (Debian's `z3`, for
the ECO's netlist comparison), and the team's synthesis, layout,
simulation and equivalence tools, whose versions and use by step are in
[tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench, the SRAM simulation models and the reference model |
| `constraints/` | SDC for the `func` and `shift` modes at both levels |
| `flow/`, `tools/` | the layout stages as OpenROAD scripts, and the tool layer |
| `eco/` | ECO 1: the RTL, model, bench and constraints patches, the netlist comparison and the stage script on the routed top |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks, and the bad inputs that each is seen to fail on |
| `doc/` | the specification, the interface, the design review, the integration notes |
| `runs/` | the run table and the records of the runs that decided something |
