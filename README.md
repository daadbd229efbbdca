# Chengdu-HDRF

Chengdu-HDRF is the HDR fuser on the logic die of a stacked event-frame
sensor. It blends the short and long exposures of every image row into 20-bit
linear HDR pixels, and it counts the sensor's events per 2x2-pixel cell so that
moving cells take less of the long exposure. Four identical hardened
partitions (`hdrf_quad`), one per 960-column quadrant, and a top (`hdrf_top`)
with the threshold estimator, an AHB-Lite register block and four AXI4-Stream
outputs make up the block. It is built in ASAP7 for a 1.41 GHz core clock.

![Top level after placement: four partitions, the TSV keep-out on the south edge, the estimator RAMs above it and the north strip](doc/layout_top.png)

## Targets and results

The layout figures are the flow of `make ci` on a clean checkout of commit 5b33232 (the figures of run 10 in [runs/](runs/README.rst)), by the flow's own timer at SS with 5% derates (hold with SS and FF loaded). The bench
figures come from the workload run at commit 3912637. None of them is a
sign-off figure yet: no whole `signoff run` has been made at either level.
The SRAM views are typical only, so every SRAM path figure is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS, partition | >= 0 | +7.1 ps after detailed routing | flow, run 10 |
| Hold, partition | >= 0 | +10.0 ps after detailed routing | flow, run 10 |
| Setup, func, SS, top | >= 0 | +11.6 ps after detailed routing | flow, run 10 |
| Hold, top | >= 0 | +10.0 ps after detailed routing | flow, run 10 |
| Router DRC and antennas | 0 | 0 and 0 at both levels | flow, run 10 |
| core_clk insertion and skew, flat | 650 ps, 120 ps | not measured flat; 261-330 ps inside a partition, 542-626 ps at the top's own flops | open |
| rx_clk insertion and skew, pin to capture | 380 ps, 60 ps | 254-269 ps, 15.5 ps (partition) | flow, run 10 |
| Per-port capture spread, slack at SS and FF | 60 ps, > 0 | not measured | open |
| Starting utilization | 62% | 60.1% of the partition at floorplan | floorplan check |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as set and checked | floorplan check |
| SLVT share | 35% or less | 4.0% partition, 1.8% top, after placement | flow |
| Static IR drop | 2.5% (1.0% + 1.5%) | not measured | open |
| Flood drops | 0 | 0 | bench, `+test=workload` |
| Flood rate | 1.99 or more | 2.000 events per rx cycle | bench, `+test=workload` |
| Synthesized cells | plan 68,000 and 26,000 | 103,100 a partition, 39,958 top | [runs/cells.rst](runs/cells.rst) |

## Status

RTL, the bench and the flow through detailed routing stand at full size at
both levels. The level is not signed off.

Closed:
- The specification, the interface and the design review table
  ([doc/](doc/)), the reference model, and the RTL of every unit.
- The bench: twelve runs, all passing on the RTL in about 22 s
  (`signoff run --only lock,design,bench` passes at both levels), and the
  top's mutant draw.
- Constraints for `func` and `shift` at both levels; `signoff run --early`
  passes on the placed DEF of both levels.
- The flow of both levels through detailed routing with no overflow, no
  router DRC and positive setup and hold slack in the flow's own timer; the
  floorplan and scan check passes at both levels.

Open:
- Mutants of the partition's draw: 16 of 30 caught, against 26; listed in
  `tb/pending`. The top's draw passes (26 of 30, and 15 of 20 in control
  logic).
- No whole `signoff run` yet, so sign-off timing with extracted parasitics,
  DRC, LVS, IR drop, power, equivalence, crossings and gate simulation are
  unjudged. `make gds` and `make signoff` exist but have not been run to the end.
- Not yet written: flat timing across the hierarchy, the per-port capture
  report, the flat clock-tree report, the summed IR drop, the scan shift
  simulation, the four-state reset simulation and the equivalence run of the
  project's own scripts; coverage is not yet in CI.
- The design has no clock gates.
- RTL freeze has not been declared.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources and bench, the flow at full size as far as it goes at both levels, the early sign-off of each placed level, and the floorplan check |
| `make place`, `make route` | the flow of both levels up to that stage, into `build/` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off run of each level |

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
| `doc/` | the specification, the interface, the design review |
| `runs/` | the run table and the records of the runs that decided something |
