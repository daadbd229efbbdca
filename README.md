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

Sign-off figures come from the first whole `signoff run` of each level:
run 15 for the partition (commit 9bb4d9a, SIGNOFF OPEN with only the mutant
draw open) and run 16 for the top (commit 4af5410, SIGNOFF FAIL), and from a
partial run on the top rebuilt after run 16's fixes (commit 8f0a241). Flat
figures come from the project's own checks (`make flat-checks`) on the
partition's run 15 and that rebuilt top. All are recorded in
[runs/](runs/README.rst) (record 09). The SRAM views are typical only, so
every figure on an SRAM path, and power and IR drop, is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, partition | >= 0 | +12.2 ps func, +2075 ps shift | sign-off, run 15 |
| Hold, both modes, FF, partition | >= 0 | +9.6 ps | sign-off, run 15 |
| Setup and hold, func, top (partition views) | >= 0 | passed at SS, TT and FF | sign-off, run 16 and rebuilt top |
| Hold, shift, top (partition views) | >= 0 | -39.0 ps at FF on 136 sensor inputs (listed) | sign-off, rebuilt top |
| Flat setup, func and shift, SS | >= 0 | +11.2 ps, +1490 ps | `flat-timing-*` |
| Flat hold, func and shift, FF | >= 0 | +9.6 ps, +9.6 ps | `flat-timing-*` |
| Per-port capture, all 34 bits of all four ports | slack > 0 at SS and FF, spread 60 ps | setup +12.9 ps, hold +122.6 ps, spread 47.6 ps on each instance | `port-capture` |
| core_clk insertion and skew, flat | 650 ps, 120 ps | 618.2 ps, 121.8 ps over 105,137 registers at SS (listed) | `clock-trees` |
| rx_clk insertion and skew, pin to capture | 380 ps, 60 ps | 247.7 ps, 8.8 ps on each of the four ports | `clock-trees` |
| Static IR drop, per level | 1.0% partition, 1.5% top | 0.53% VDD and 0.59% VSS partition; top 1.79% VDD, 1.53% VSS (listed) | sign-off |
| Static IR drop, summed | 2.5% per rail | 2.32% VDD, 2.12% VSS | `ir-sum` |
| SLVT share | 35% or less | 5.5% partition, 3.3% top, 5.3% chip | `slvt-share` |
| Starting utilization | 62% | 60.1% of the partition at floorplan | floorplan check |
| Channels between partitions | 12 um or less | 6.91 to 6.95 um, four channels | `floorplan-top` |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as set and checked | floorplan check, sign-off routing |
| DRC, LVS | no class of error beyond a stock block's | partition passed; top failed in run 16 on the misplaced mirrored partitions, LVS passed on the rebuilt top, DRC not yet run again (listed) | sign-off |
| Flood drops | 0 | 0 | bench `+test=workload`, sign-off bench |
| Flood rate | 1.99 or more | 2.000 events per rx cycle | bench `+test=workload` |
| Coverage | 90% lines and branches | 99.8% and 98.2% (partition run) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 21 of 30 by the current bench (16 in run 15; listed), top passed (run 16) | sign-off mutants |
| Synthesized cells | plan 68,000 and 26,000 | 103,089 a partition, 39,971 top | sign-off size, [runs/cells.rst](runs/cells.rst) |

The partition's synthesized cell area is 22,100 um2 with its scan flops
(15,220 um2 of logic before the swap) and its placed design area 24,678 um2
with the 11 SRAMs; at 62% of the free area this gives the 131.3 x 267.8 um
outline (60.1% at floorplan, 73.6% after routing with the tree and repair
buffers). The top's own logic is 5,944 um2 synthesized and its design area,
with the four partitions and four RAMs, 161,559 um2 placed, in a 696.8 x
317.5 um outline (aspect 2.19).

## Status

RTL freeze is declared at commit 43d5a5e: later RTL changes need a reason
from a report, a review or a failing test. Neither level is signed off.

Closed:
- The specification, the interface and the design review table
  ([doc/](doc/)), the reference model, and the RTL of every unit.
- The bench: twelve runs, all passing on the RTL and on the synthesized and
  routed netlists (sign-off bench and gatesim at both levels), coverage above
  the bar in CI, and the top's mutant draw.
- Constraints for `func` and `shift` at both levels.
- The flow of both levels to GDS (`make gds`) with no overflow and no router
  DRC, the hand-off views (`make handoff`), and CI through detailed routing.
- The partition's whole sign-off run: every check passes but the mutant draw.
- The project's own checks: scan shift through all 15 and 68 chains, the
  four-state reset simulation, equivalence of both routed netlists with the
  RTL (also in CI), flat timing, the port capture report, flat clock trees,
  SLVT share, utilization and channels, and the summed IR drop, all passing
  but the flat core_clk skew. Each was seen
  to fail on the bad inputs in `tests/cases/` (`make netlist-bad-inputs`,
  `make flat-bad-inputs`).

Open, each listed in `signoff/pending` with its figure:
- The partition's mutant draw (21 of 30 with the current bench, 16 in run 15).
- A stall of dispatch after a long row cut short, found by reasoning from the
  bench and not yet tested.
- The top's hold in shift mode at the sensor inputs, against the partition's
  one timing view (flat timing meets it).
- The top's IR drop share (1.79% VDD, 1.53% VSS against 1.5%); the sums
  with the partition stay under 2.5%.
- The flat core_clk skew, 121.8 ps against 120 ps.
- The top's port buffer item at the sensor inputs, a limit of the check at a
  hardened block's pin (`tool:` row); the partition's own item stands in.
- The top's DRC, failed in run 16 on the misplaced partitions and not yet run
  on the fixed GDS, and the top's levels item, which needs a passing
  partition run on the frozen RTL.
- The whole top run has not been repeated on the rebuilt top.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources, bench, mutants and coverage, the flow at full size through detailed routing at both levels, the early sign-off of each placed level, the floorplan check, and the scan shift and reset simulations and equivalence of both routed netlists |
| `make place`, `make route`, `make gds` | the flow of both levels up to that stage, into `build/` |
| `make handoff` | the hand-off views of each level in `build/LEVEL/handoff/`: GDS, netlists, SPEF, both modes' SDC, and the partition's LEF and Liberty at SS, TT and FF |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, then the project's own checks |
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
| `doc/` | the specification, the interface, the design review |
| `runs/` | the run table and the records of the runs that decided something |
