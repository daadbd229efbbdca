# Chengdu-HDRF

Chengdu-HDRF is the HDR fuser on the logic die of a stacked event-frame
sensor. It blends the short and long exposures of every image row into 20-bit
linear HDR pixels, and it counts the sensor's events per 2x2-pixel cell so that
moving cells take less of the long exposure. Four identical hardened
partitions (`hdrf_quad`), one per 960-column quadrant, and a top (`hdrf_top`)
with the threshold estimator, an AHB-Lite register block and four AXI4-Stream
outputs make up the block. It is built in ASAP7. Release 2.3 is release
2.2's function and partition with the top laid out again, so that hold
behind the AXI `tready` inputs also holds when the whole chip is timed flat.
It is closed against a 1.50 GHz core clock and run through sign-off at two
grades: the base grade at 1.41 GHz (709.2 ps) and the 1.5 GHz grade
(666.7 ps). It carries spare cells for metal-only ECOs. Both levels are
signed off at both grades: runs 67 and 71 at the 1.5 GHz grade, runs 69 and
72 at the base grade.

![Top level of release 2.3 after routing: four partitions (the two on the east mirrored), the TSV keep-out on the south edge, the estimator RAMs above it and the north strip](doc/layout_top.png)

## Release 2.3

On release 2.2 the project's flat timing check missed hold at FF by 1.85 ps
on seven `axis0_tready` inputs that the top's own sign-off met by 5.8 ps: the
flat check counts the port budgets from the chip's mean `core_clk` arrival,
which at FF comes before the top's own registers' mean. Release 2.3 changes
only the top's flow (run record 25). Its hold step behind the `tready` pins
aims 16 ps above zero in the top's own reading instead of 8 ps, times each
change at once and undoes one that costs a register its setup floor, and,
where a register's setup is short, puts the buffer on the short path itself
rather than at the D pin. The RTL, the constraints and the partition are
release 2.2's, and the partition's GDS is the same byte for byte.

The figures come from the whole `signoff run`s of that layout, each with
`--record`: run 67 (`hdrf_quad_1500`) and run 69 (`hdrf_quad`) on commit
264b4d3, whose partition files commit 95f31e4 rebuilds byte for byte, and
run 71 (`hdrf_top_1500`) and run 72 (`hdrf_top`) on commit 95f31e4, whose
later commits change only documents, `runs/` and `signoff/pending`. The
partition's GDS (`build/quad/final.gds`) has sha256
`0fec60e36ebfdf1d6cb5f6fcb1fae2df41637d8f8781ee0e35e431cf12a1463a` and the
block's (`build/top/final.gds`, partitions merged)
`94693c4f19afb518fa536f304951ca2c1f5731ad5920e2a312465470e50ce3bf`.
`make ci` on a clean checkout of 95f31e4 with an empty HOME passed in 41
minutes, and its routed DEF files equal those of the runs. The SRAM views
are typical only, so every figure on an SRAM path, and power and IR drop, is
an estimate.

| Target | Limit | Base grade, 709.2 ps | 1.5 GHz grade, 666.7 ps |
|---|---|---|---|
| Verdict, partition | SIGNOFF PASS | SIGNOFF PASS (run 69) | SIGNOFF PASS (run 67) |
| Verdict, top | SIGNOFF PASS | SIGNOFF PASS (run 72) | SIGNOFF PASS (run 71) |
| Setup, func, SS | >= 0 | partition +51.1 ps, top +48.5 ps | partition +8.6 ps, top +6.0 ps |
| Hold, func and shift, FF | >= 0 | partition +9.2 ps, top +9.8 ps | partition +9.2 ps, top +9.8 ps |
| Routed slack in the flow's view, SS setup and FF hold | >= 0 | the same layout | partition +6.4 and +9.9 ps, top +6.0 and +9.9 ps |
| Static IR drop, partition | 1.0% (base), 0.8% (1.5 GHz) | 0.361% VDD, 0.328% VSS | 0.383% VDD, 0.349% VSS |
| Static IR drop, top | 1.5% (base), 1.7% (1.5 GHz) | 1.35% VDD, 1.18% VSS | 1.42% VDD, 1.23% VSS |
| Static IR drop, summed (flat check) | 2.5% | 1.71% VDD, 1.50% VSS | 1.80% VDD, 1.58% VSS |
| Power (workload, TT) | 630 mW budget at 1.5 GHz | 127.0 mW a partition, 570.1 mW the block | 133.4 mW a partition, 598.8 mW the block |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels | pass at both levels |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 17 of 20, top 27 of 30 and 16 of 20 | partition 26 of 30 and 18 of 20, top 28 of 30 and 17 of 20 |
| Coverage, lines and branches | 90% | partition 99.0% and 97.7%, top 99.2% and 98.2% | partition 99.0% and 97.7%, top 99.2% and 98.2% |
| Bench time, twelve runs | 40 s (a guide) | 44 s partition, 47 s top | 48 s partition, 58 s top |
| Flat timing (both levels' netlists and extraction) | >= 0 | setup +49.5 ps at SS, hold +3.4 ps at FF (func and shift) | setup +7.0 ps at SS, hold +3.4 ps at FF (func and shift) |
| Port capture, clock trees, SLVT (flat checks) | slack > 0, spread 60 ps; 650/120 ps, 380/60 ps; 35% | as at the 1.5 GHz grade | setup +69.4 ps, hold +101.4 ps, spread 2.0 ps; `core_clk` 615.4 ps and 57.8 ps, `rx_clk` 248.6 ps and 11.3 ps; SLVT 7.4% of the chip |
| Cells after routing, with fill left out (flow report) | | 119,450 a partition, 54,776 top; SLVT 7.9% and 3.2% | the same layout |

Every other item of runs 67, 69, 71 and 72 passes (lock, design, bench,
gate-level simulation, equivalence, RTL match, structure, crossings,
placement, grid, routing, macros, clocks, electrical, parasitics, corners,
levels, goals and the constraints checks); the levels items of runs 71 and
72 read runs 67 and 69 as PASS on the same GDS and RTL. All eight flat
checks pass at both grades (`make flat-checks-1500` on runs 67 and 71,
`make flat-checks` on runs 69 and 72). The worst flat hold is
`axis0_tready` to `u_axis0.tdata[63]`, the one register that the flow left
below its 16 ps aim, since its setup is short too. The top's worst setup at
the 1.5 GHz grade is now `axis3_tready` to `u_axis3.tready_q` at +6.0 ps,
where release 2.2 read +11.9 ps behind `axis2_tready`. `make handoff` on the
2.3 layout passed 24 of 24 items at the partition and 22 of 22 at the top,
reading the flow's routed files. `make netlist-checks` passed: both routed
netlists are equivalent to the RTL (934 and 1,235 compare points), all 15
and 68 scan chains shift, and the reset simulations pass.

The releases before 2.3 are in
[runs/earlier_releases.rst](runs/earlier_releases.rst), and the flow for
functional ECOs on the routed top in [eco/README.rst](eco/README.rst).

## Status

RTL freeze is declared at commit 43d5a5e: later RTL changes need a reason
from a report, a review or a failing test. Release 2.1 made three (the two
bugs of run record 22, each with a bench test that fails on release 2.0, and
the load gate of the AXI output registers), release 2.2 one (the output
registers' load-or-hold multiplexer kept apart, run record 24), and release
2.3 none. Both levels of release 2.3 read SIGNOFF PASS at both grades (runs
67 and 71 at the 1.5 GHz grade, 69 and 72 at the base grade).

Closed in release 2.3:
- Flat hold at FF behind `tready`: +3.4 ps at the 1.5 GHz grade and
  +3.4 ps at the base grade, where release 2.2 missed by 1.85 ps at
  both. The top's own sign-off reads +9.8 ps of hold (runs 71 and 72; 2.2:
  +5.8 ps), and its setup behind `tready` +6.0 ps at the 1.5 GHz grade
  (2.2: +11.9 ps).
- The top's grt and route stages declare `flow/top/port_registers.tcl`,
  which they source, as an input, so that a change to it lays them out again.
- The specification and the interface give the order of an AHB write and a
  threshold read of one estimator word: an AHB access can take the one cycle
  between two threshold requests, and a threshold read returns the word as
  it was before or after the write (specification, Estimator; interface,
  Requests that meet).

Open:
- The partition's whole runs (67, 69) are on commit 264b4d3 and the top's
  (71, 72) on 95f31e4, which rebuilds the same partition byte for byte. They
  were started one by one, not by `make signoff`, and `make release` and the
  release bars were not run on the 2.3 layout.
- The bench's twelve runs take 44 to 58 s together in the bench reports of
  both levels (58 s in run 71, beside the flat checks), over the 40 s that
  sign-off asks for speed. Each new test runs inside an existing run
  (`+test=commit+est_frame`, `+test=frame_flood+dispatch_rate`,
  `+test=rx_reset+entry_pairs`), since sign-off takes at most twelve.
- At a release only the top's own bench counts, and the partition's draw is
  then 25 of 30: mutant 9 (`hdrf_output_packer.sv:125`, `tlast` with no beat
  presented) shows only at the partition's own ports, which its own bench
  checks in every cycle.
- Weaknesses of the tests of release 2.1: `est_frame` writes frame 200's
  words instead of sending its rows, runs with MOTION.EN at 0 and all words
  valid, so the thresholds that reach the lanes and BASE for a word that is
  not valid are not compared around the switch. `dispatch_rate` sees a slow
  dispatch only through FIFO drops, so a rare one-cycle stall would pass. The
  case of a frame whose first 12 rows are each cut after no word was not
  added.
- The bench can't see the stall point of the `tready` skid of release 2.0: a
  version that leaves the skid's beat out of the fill level passes all runs.
- Dispatch still holds whole entries while the motion band resets (a second
  long row that is not the head's) and while a second long row waits for the
  band to clear the previous row. The specification lists the band clear's
  stall; the band reset's is not listed.
- The flat hold margin behind `tready` is thin (+3.4 ps on one register),
  and the flow reaches it with a fixed margin measured on release 2.2's
  layout, not by timing the partitions' registers at FF in its own session.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the grade files against their base files; lock, design and bench of both levels at both grades, with mutants and coverage at the base grade; the flow at full size through detailed routing at both levels, with the route stage's gates; the early sign-off of each placed level at both grades; the floorplan check; the scan shift and reset simulations and equivalence of both routed netlists; and the bad inputs of the ECO's netlist comparison, of the spare cells and of the route stage's gates |
| `make place`, `make route`, `make gds` | the flow of both levels up to that stage, into `build/`, against the 1.5 GHz constraints: the layout of release 2.3 |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs of the partition and the top at the 1.5 GHz grade and then at the base grade, and the project's checks at both grades |
| `make release` | the same runs under the release bars (which also hold the figures to `runs/signoff.csv`), then the hand-off views and the project's checks |
| `make handoff` | the hand-off views of each level in `build/LEVEL/handoff/`: GDS, DEF, netlists, SPEF a corner, stand-alone SDC for both modes and for the 1.5 GHz grade's func mode, the scan description, the port capture report, and the partition's LEF and Liberty at SS, TT and FF, all held against each other by `scripts/check_handoff.py` |
| `make flat-checks`, `make flat-checks-1500` | flat timing, port capture, clock trees, SLVT share, floorplan and summed IR drop at each grade, from that grade's sign-off runs |
| `make netlist-checks` | equivalence, scan shift through every chain and the reset simulation of both routed netlists |
| `make eco ECO=NAME` | a functional ECO on the routed top, from the patches in `eco/NAME/` |

The route stage of each level fails on a routing or antenna violation, an
unrouted net, a supply pin off its supply net, and on negative setup or hold
slack at SS or FF unless `signoff/pending` has a row for that item (such as
`hdrf_top:flow:route_setup_SS`) whose reason gives the figure to 0.1 ps.
`reports/route_summary.rpt` gives each corner's figures.

`make ci` took 41 minutes on a clean checkout of 95f31e4 with an empty HOME,
and 52 minutes on 264b4d3 beside a whole sign-off run. The whole sign-off
runs with their gate-level simulation, timing, power, IR, DRC and LVS, the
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
| `constraints/` | SDC for the `func` and `shift` modes at both levels, and the 1.5 GHz grade's func SDC |
| `designs/`, `design.json` | the design files of both levels at both grades |
| `flow/`, `tools/` | the layout stages as OpenROAD scripts, and the tool layer |
| `eco/` | the functional ECO flow, described in its README: the netlist comparison and the stage script on the routed top |
| `signoff/` | the sign-off configurations of both grades, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks, and the bad inputs that each is seen to fail on |
| `doc/` | the specification, the interface, the design review, the integration notes |
| `runs/` | the run table, the records of the runs that decided something, and the earlier releases |
