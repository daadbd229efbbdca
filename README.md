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

Sign-off figures come from the second whole `signoff run` of each level: run
19 for the top (commit cab5830, SIGNOFF FAIL only on a pending row that the run
emptied, which this commit removes) and run 20 for the partition (commit
e503624, the same layout, SIGNOFF OPEN with only the mutant draw open). Flat
figures come from the project's own checks (`make flat-checks`) on those two
runs. All are recorded in [runs/](runs/README.rst) (records 10 and 11). The
SRAM views are typical only and the partition's view gives no power, so every
figure on an SRAM path, and power and IR drop, is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, partition | >= 0 | +12.2 ps func, +2075 ps shift | sign-off, run 20 |
| Hold, both modes, FF, partition | >= 0 | +9.6 ps | sign-off, run 20 |
| Setup, both modes, SS, top (partition views) | >= 0 | +11.5 ps func, +1295 ps shift | sign-off, run 19 |
| Hold, both modes, FF, top (partition views) | >= 0 | +8.9 ps | sign-off, run 19 |
| Flat setup, func and shift, SS | >= 0 | +11.2 ps, +1515 ps | `flat-timing-*` |
| Flat hold, func and shift | >= 0 | -10.3 ps at SS and -1.4 ps at FF on the `axisN_tready` inputs only (listed); every path inside the chip meets it | `flat-timing-*` |
| Per-port capture, all 34 bits of all four ports | slack > 0 at SS and FF, spread 60 ps | setup +12.9 ps, hold +122.6 ps, spread 47.6 ps on each instance | `port-capture` |
| core_clk insertion and skew, flat | 650 ps, 120 ps | 626.3 ps, 94.2 ps over 105,137 registers at SS | `clock-trees` |
| rx_clk insertion and skew, pin to capture | 380 ps, 60 ps | 247.7 ps, 8.8 ps on each of the four ports | `clock-trees` |
| Static IR drop, per level | 1.0% partition, 1.5% top | 0.53% VDD and 0.59% VSS partition; 1.42% VDD and 1.18% VSS top | sign-off, runs 20 and 19 |
| Static IR drop, summed | 2.5% per rail | 1.95% VDD, 1.77% VSS | `ir-sum` |
| SLVT share | 35% or less | 5.5% partition, 2.4% top, 5.2% chip | `slvt-share` |
| Starting utilization | 62% | 60.1% of the partition at floorplan | floorplan check |
| Channels between partitions | 12 um or less | 6.91 to 6.95 um, four channels | `floorplan-top` |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as set and checked | floorplan check, sign-off routing |
| DRC, LVS | no class of error beyond a stock block's | passed at both levels (the top's deck ran on 448 of its 2240 windows) | sign-off, runs 19 and 20 |
| Flood drops | 0 | 0 | bench `+test=workload`, sign-off bench |
| Flood rate | 1.99 or more | 2.000 events per rx cycle | bench `+test=workload` |
| Coverage | 90% lines and branches | 99.8% and 98.4% partition, 99.7% and 98.6% top | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 21 of 30 (listed) and 19 of 20; top 26 of 30 and 16 of 20 | sign-off mutants |
| Synthesized cells | plan 68,000 and 26,000 | 103,089 a partition, 39,963 top | sign-off size, [runs/cells.rst](runs/cells.rst) |

The partition's synthesized cell area is 22,100 um2 with its scan flops
(15,220 um2 of logic before the swap) and its placed design area 24,678 um2
with the 11 SRAMs; at 62% of the free area this gives the 131.3 x 267.8 um
outline (60.1% at floorplan, 73.6% after routing with the tree and repair
buffers). The top's own logic is 5,944 um2 synthesized and its design area,
with the four partitions and four RAMs, 161,559 um2 placed, in a 696.8 x
317.5 um outline (aspect 2.19).

## Status

RTL freeze is declared at commit 43d5a5e: later RTL changes need a reason
from a report, a review or a failing test. Neither level is signed off. The
figures above come from commits cab5830 and e503624; the commits after them
change documents and the pending list only.

Closed:
- The specification, the interface and the design review table
  ([doc/](doc/)), the reference model, and the RTL of every unit.
- The bench: twelve runs of the top and three of the partition alone, all
  passing on the RTL and on the synthesized and routed netlists (sign-off
  bench and gatesim at both levels), coverage above the bar in CI, and the
  top's mutant draw.
- Constraints for `func` and `shift` at both levels.
- The flow of both levels to GDS (`make gds`) with no overflow and no router
  DRC, the hand-off views (`make handoff`), and CI through detailed routing.
  The partition's timing views switch off, in shift mode, the checks of inputs
  that reach only the D pins of scan flops, the top balances the partitions'
  clock pins, and the GDS is streamed without time stamps.
- The partition's whole sign-off run: every check passes but the mutant draw.
- The top's whole sign-off run: every check passes but the two listed below
  (DRC, LVS, IR drop and shift-mode hold now included).
- The project's own checks: scan shift through all 15 and 68 chains, the
  four-state reset simulation, equivalence of both routed netlists with the
  RTL (also in CI), flat timing, the port capture report, flat clock trees,
  SLVT share, utilization and channels, and the summed IR drop, all passing
  but flat hold at the `tready` inputs. Each was seen to fail on the bad
  inputs in `tests/cases/` (`make netlist-bad-inputs`, `make flat-bad-inputs`).

Open, each listed in `signoff/pending` with its figure:
- The partition's mutant draw, 21 of 30 with both benches. The nine survivors
  showed no difference at any partition output in the partition bench, or only
  while the output's valid is low, where the interface defines nothing.
- The top's levels item, which reads the partition's run as OPEN for that
  reason.
- The top's port buffer item at the sensor inputs, a limit of the check at a
  hardened block's pin (`tool:` row, seen again with version 1.6d); the
  partition's own item stands in.
- Flat hold from the `axisN_tready` inputs (-10.3 ps at SS), whose budget the
  flat check counts from the mean over every register of the chip, while the
  top's own run counts it from the top's registers and passes.
- The `core_clk` trunk is the tree builder's own, with its default rule on the
  root nets. The double-width trunk on M6 that the specification describes is
  not built, and the flat skew and insertion above are met without it.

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
