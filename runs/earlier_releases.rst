Earlier releases
================

The releases before the current one, as the README gave them at each release.
The run records and the run table in this folder hold the runs behind each
figure.

Release 2.2
-----------

Release 2.1 missed the partition's static drop limit at the 1.5 GHz grade
(0.814% against 0.8%), because the core rows stop 2 um short of each macro
and a clock buffer at a row's end lay 3.5 um from the nearest M5 strap that
meets the rails. Release 2.2 sets the partition's M5 straps at 2.16 um, half
the M6 pitch, and keeps each AXI output register's load-or-hold multiplexer
in a module of its own (``rtl/hdrf_axis_hold.sv``), so that ``tready`` reaches
each output register through one multiplexer; merged with the skid's choice,
as before, it took a one-gate and a three-gate branch, and the top laid out
against the denser grid missed setup behind ``tready`` (run records 23 and 24).
The function is unchanged.

The figures come from the whole ``signoff run`` runs of that layout, each with
``--record``: run 67 (``hdrf_quad_1500``), run 68 (``hdrf_top_1500``), run 69
(``hdrf_quad``) and run 70 (``hdrf_top``), all on commit 264b4d3, whose later commits change only
documents, ``runs/`` and ``signoff/pending``. The partition's GDS (``build/quad/final.gds``) has
sha256 ``0fec60e36ebfdf1d6cb5f6fcb1fae2df41637d8f8781ee0e35e431cf12a1463a``
and the block's (``build/top/final.gds``, partitions merged)
``df4589f7150e95f11e5fb974868e610e3295aae07db6baee3f71da5a06135714``. ``make
ci`` on a clean checkout of 264b4d3 with an empty HOME passed in 52 minutes,
beside run 68, and its routed DEF files equal those of the runs. The SRAM
views are typical only, so every figure on an SRAM path, and power and IR
drop, is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base grade, 709.2 ps
     - 1.5 GHz grade, 666.7 ps
   * - Verdict, partition
     - SIGNOFF PASS
     - SIGNOFF PASS (run 69)
     - SIGNOFF PASS (run 67)
   * - Verdict, top
     - SIGNOFF PASS
     - SIGNOFF PASS (run 70)
     - SIGNOFF PASS (run 68)
   * - Setup, func, SS
     - >= 0
     - partition +51.1 ps, top +54.4 ps
     - partition +8.6 ps, top +11.9 ps
   * - Hold, func and shift, FF
     - >= 0
     - partition +9.2 ps, top +5.8 ps
     - partition +9.2 ps, top +5.8 ps
   * - Routed slack in the flow's view, SS setup and FF hold
     - >= 0
     - the same layout
     - partition +6.4 and +9.9 ps, top +6.5 and +8.2 ps
   * - Static IR drop, partition
     - 1.0% (base), 0.8% (1.5 GHz)
     - 0.361% VDD, 0.328% VSS
     - 0.383% VDD, 0.349% VSS
   * - Static IR drop, top
     - 1.5% (base), 1.7% (1.5 GHz)
     - 1.35% VDD, 1.18% VSS
     - 1.42% VDD, 1.23% VSS
   * - Static IR drop, summed (flat check)
     - 2.5%
     - 1.71% VDD, 1.50% VSS
     - 1.80% VDD, 1.58% VSS
   * - Power (workload, TT)
     - 630 mW budget at 1.5 GHz
     - 127.0 mW a partition, 570.1 mW the block
     - 133.4 mW a partition, 598.8 mW the block
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass at both levels
     - pass at both levels
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - partition 26 of 30 and 17 of 20, top 27 of 30 and 16 of 20
     - partition 26 of 30 and 18 of 20, top 28 of 30 and 17 of 20
   * - Coverage, lines and branches
     - 90%
     - partition 99.0% and 97.7%, top 99.2% and 98.2%
     - partition 99.0% and 97.7%, top 99.2% and 98.2%
   * - Bench time, twelve runs
     - 40 s (a guide)
     - 44 s partition, 47 s top
     - 48 s partition, 48 s top
   * - Flat timing (both levels' netlists and extraction)
     - >= 0
     - setup +51.0 ps at SS; hold -1.85 ps at FF on the same seven inputs: fails
     - setup +8.5 ps at SS; hold -1.85 ps at FF on seven ``axis0_tready`` inputs: fails
   * - Port capture, clock trees, SLVT (flat checks)
     - slack > 0, spread 60 ps; 650/120 ps, 380/60 ps; 35%
     - as at the 1.5 GHz grade
     - setup +69.4 ps, hold +101.4 ps, spread 2.0 ps; ``core_clk`` 617.4 ps and 59.1 ps, ``rx_clk`` 248.6 ps and 11.3 ps; SLVT 7.4% of the chip
   * - Cells after routing, with fill left out (flow report)
     - 
     - 119,450 a partition, 54,713 top; SLVT 7.9% and 3.4%
     - the same layout

Every other item of runs 67 to 70 passes (lock, design, bench, gate-level
simulation, equivalence, RTL match, structure, crossings, placement, grid,
routing, macros, clocks, electrical, parasitics, corners, levels, goals and
the constraints checks). The flat checks (``make flat-checks-1500`` on runs 67
and 68, ``make flat-checks`` on runs 69 and 70) pass except flat hold at FF, which misses by 1.85 ps on seven
``axis0_tready`` inputs that the top's own run meets by 5.8 ps: the flat check
counts the port budgets from the chip's mean ``core_clk`` arrival, which it
takes at a partition register that the clock reaches 63.7 ps before the
capture flops at FF, while the
top's sign-off and the integration notes count them from the top's own
registers (run record 24; listed in ``signoff/pending``). ``make handoff`` on the 2.2
layout passed 24 of 24 items at the partition and 22 of 22 at the top; it read
the flow's routed files, since the base grade's whole runs of the layout were
not all there then.
``make netlist-checks`` on the layout passed: both routed netlists are
equivalent to the RTL, every scan chain shifts, and the reset simulations
pass.

Closed in release 2.2:

- The partition's static drop at the 1.5 GHz grade: 0.383% on VDD and 0.349%
  on VSS against 0.8% (run 67), with M5 at 2.16 um; 0.814% and 0.803% on
  release 2.1 (run 61).
- The top's ``tready`` paths on the new partition: one multiplexer from the
  load net to each output register, so that hold padding no longer costs a
  second branch its setup. The top routed at +6.5 ps of setup and +8.2 ps of
  hold in the flow's view, and sign-off read +11.9 ps and +5.8 ps at the
  1.5 GHz grade (run 68), its worst setup path behind ``axis2_tready``.
- ``hdrf_top_1500`` ran whole to its end for the first time since release
  2.0 (run 68), and its levels item reads the partition's run 67 as PASS.
- The base grade on the 2.2 layout: the partition (run 69, setup +51.1 ps,
  drop 0.361%) and the top (run 70, setup +54.4 ps, hold +5.8 ps, 570.1 mW,
  drop 1.35%) read SIGNOFF PASS, the top's levels item reading run 69.
- ``make ci`` passes on the 2.2 sources (clean checkout of 264b4d3, empty
  HOME, 52 minutes).

Release 2.1
-----------

Release 2.1 is one new layout of release 2.0's function with two design bugs
mended (below). Its figures come from the whole ``signoff run`` runs of
that layout: run 62 (``hdrf_quad``, commit 0e9f976), run 65 (``hdrf_top``,
commit 0bc0963), run 61 (``hdrf_quad_1500``, commit 243a777, before the bench's
``entry_pairs`` test) and run 54 (``hdrf_top_1500``, commit 3812428, not
finished), with the partial run 64 for the top's power and drop at the
1.5 GHz grade (run records 22 and 23). Every commit from 3812428 on builds
the same layout: the partition's GDS (``build/quad/final.gds``) has sha256
``c8d48b98b7729af805337a2ae47fcb0e2c67be3876d387259482937395ff92f6`` and the
block's (``build/top/final.gds``, partitions merged)
``0c7f6b7968a785a4d5dc9348758969fbce50e3adb9cb7baf2e8a457fef135674``. The
SRAM views are typical only, so every figure on an SRAM path, and power and
IR drop, is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base grade, 709.2 ps
     - 1.5 GHz grade, 666.7 ps
   * - Verdict, partition
     - SIGNOFF PASS
     - SIGNOFF PASS (run 62)
     - SIGNOFF FAIL (run 61): drop and mutant draw (old bench) open, record failed on a pending row that the run made stale
   * - Verdict, top
     - SIGNOFF PASS
     - SIGNOFF PASS (run 65)
     - not judged: run 54 did not finish
   * - Setup, func, SS
     - >= 0
     - partition +49.1 ps, top +59.0 ps
     - partition +6.6 ps, top +16.5 ps (run 54)
   * - Hold, func and shift, FF
     - >= 0
     - partition +9.7 ps, top +2.4 ps
     - partition +9.7 ps, top +2.4 ps (run 54)
   * - Routed slack in the flow's view, SS setup and FF hold
     - >= 0
     - the same layout
     - partition +5.5 and +9.8 ps, top +7.0 and +8.0 ps
   * - Static IR drop, partition
     - 1.0% (base), 0.8% (1.5 GHz)
     - 0.766% VDD, 0.756% VSS
     - 0.814% VDD, 0.803% VSS: fails
   * - Static IR drop, top
     - 1.5% (base), 1.7% (1.5 GHz)
     - 1.35% VDD, 1.18% VSS
     - 1.41% VDD, 1.23% VSS (run 64)
   * - Power (workload, TT)
     - 630 mW budget at 1.5 GHz
     - 126.9 mW a partition, 569.7 mW the block
     - 133.3 mW a partition, 598.3 mW the block (run 64)
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass at both levels (runs 62, 65)
     - pass at the partition (run 61); the top's LVS passes (run 54), its DRC was not read
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - partition 26 of 30 and 17 of 20, top 27 of 30 and 16 of 20
     - partition 26 of 30 and 18 of 20 on the new bench (sources check), 21 of 30 in run 61; top passes (run 54)
   * - Coverage, lines and branches
     - 90%
     - partition 99.0% and 97.7%, top 99.2% and 98.2%
     - the same RTL and bench
   * - Bench time, twelve runs
     - 40 s (a guide)
     - 50 s partition, 45 s top
     - 49 s partition, 54 s top (sources checks)
   * - Cells after routing, with fill left out (flow report)
     - 
     - 118,724 a partition, 55,030 top; SLVT 6.9% and 6.2%
     - the same layout

Every other item of runs 62 and 65 passes (lock, design, bench, gate-level
simulation, equivalence, RTL match, structure, crossings, placement, grid,
routing, macros, clocks, electrical, parasitics, corners, goals and the
constraints checks), and so does every other item of run 61. Run 54 passed
every item that it finished (record 22). The base grade is the one that the specification sets for the
block, and the 1.5 GHz grade is the faster one that the same layout is
closed against.

The flat checks of ``make flat-checks`` on runs 62 and 65 pass: flat setup
+49.2 ps at SS and hold +0.7 ps at FF in func (shift hold +0.7 ps), port
capture on all four ports (setup +87.2 ps, hold +80.2 ps, spread 1.6 ps at
most), ``core_clk`` insertion 577.5 ps with 43.4 ps of skew, ``rx_clk``
insertion 269.5 ps with 12.1 ps of skew, SLVT 6.8% of the chip, both
floorplans, and the summed static drop, 2.11% on VDD and 1.93% on VSS
against 2.5%. The flat hold of 0.7 ps is thinner than either level's own
(+2.4 ps at the top, +9.7 ps in the partition); the report names no path
for it, and it was not traced. ``make handoff`` on the same runs passed 24 of 24
items at the partition and 22 of 22 at the top. ``make ci`` passed on a clean checkout of 0bc0963 with an empty HOME
in 47 minutes, and its routed files equal the build above.

Not run on the 2.1 layout: a whole run of ``hdrf_top_1500`` to its end, the
flat checks at the 1.5 GHz grade (they need that run), ``make signoff`` and
``make release`` at one commit, and the release bars.

Closed in release 2.1:

- EST takes effect at each partition's own start of frame F. It travels with
  the partition's configuration snapshot, and each threshold request and
  contrast sum carries the EST of its own frame to the estimator engine
  (specification, Estimator; interface, partition ports). The bench's
  ``est_frame`` test commits a new EST for frame 202 while port 0 is in frame
  201 and port 1 has not started it, and compares 60 words of both
  partitions: 90 of them were wrong on release 2.0. The reference model
  applied EST at commit time too, and is mended.
- Dispatch decides both words of a capture FIFO entry in the entry's cycle,
  also when control words cut open rows or start frames. The bench's
  ``dispatch_rate`` test sends 16 to 512 start-of-row words and 192 starts of
  frame back to back at the port's full rate with ``tready`` high: release 2.0
  dropped up to 56 control words, 42 pixel words and 74 events, and 2.1 drops
  none.
- The route stage of each level fails on negative slack at SS or FF that
  ``signoff/pending`` doesn't list, on an unrouted net and on an open supply
  pin, each seen to fail on a bad input (``make route-checks-bad-inputs``, in
  CI). It stopped one routed top of this release at -5.2 ps (record 22).
- The specification and interface state the cases that a reader had to
  guess (reset values and edges, counter addresses, the estimator's requests,
  the contrast sums' timing, a start of frame in a lost entry).
- The partition's mutant draw on the 2.1 RTL left five survivors in the new
  dispatch and aligner logic. The bench's ``entry_pairs`` test sends row
  starts and cuts that share a capture FIFO entry with the word before or
  after them, one case a port, and catches all five: the draw is 26 of 30
  (bar 26) at both grades. The other four survivors are of the kinds argued
  for release 2.0 (run record 23).
- The partition is signed off at the base grade (run 62), and the record
  item of ``hdrf_quad_1500`` has its row in ``runs/signoff.csv`` (run 61).
- The top's power and drop at the 1.5 GHz grade: 598.3 mW against 630 mW,
  1.41% and 1.23% against 1.7% (run 64).

Release 2.0
-----------

The figures come from whole ``signoff run`` runs of the 2.0 layout, each from an
empty build of a clean checkout: run 40 (``hdrf_quad_1500``, commit 92c5046),
run 42 (``hdrf_quad``, commit 50b13d4) and run 43 (``hdrf_top_1500``, commit
880bb92), with the project's checks on them. The partition's layout is the
same in all three (GDS sha256 ``cf25fc9c...``); commit 880bb92 changed only
the top's clock tree after run 41, the first run of the top (run record 21).
The base grade's top was not run whole on the final layout: its figures
come from the partial run 44 (``--only slack,clocks,electrical``) and the flat
checks at that grade, which read the same netlists and extraction as run
43. The SRAM views are typical only, so every figure on an SRAM path, and
power and IR drop, is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base grade, 709.2 ps
     - 1.5 GHz grade, 666.7 ps
   * - Setup, func, SS, partition
     - >= 0
     - +63.8 ps (run 42)
     - +21.3 ps (run 40)
   * - Hold, func and shift, FF, partition
     - >= 0
     - +9.7 ps (run 42)
     - +9.7 ps (run 40)
   * - Setup, shift, SS, partition
     - >= 0
     - +2075.5 ps
     - +2075.5 ps
   * - Setup, func, SS, top (partition views)
     - >= 0
     - +54.1 ps (run 44)
     - +11.6 ps (run 43)
   * - Hold, func and shift, FF, top
     - >= 0
     - +10.0 ps (run 44)
     - +10.0 ps (run 43)
   * - Flat setup, func, SS
     - >= 0
     - +55.9 ps
     - +13.4 ps
   * - Flat hold, func and shift, FF
     - >= 0
     - +8.9 ps
     - +8.9 ps
   * - Per-port capture, all 34 bits of all four ports
     - slack > 0 at SS and FF, spread 60 ps
     - setup +93.2 ps, hold +75.9 ps, spread 2.3 ps at most, on each instance
     - the same
   * - core_clk insertion and skew, flat
     - 650 ps, 120 ps
     - 572.0 ps, 46.3 ps at SS
     - the same
   * - rx_clk insertion and skew, pin to capture
     - 380 ps, 60 ps
     - 273.1 ps, 11.8 ps at most, on each port
     - the same
   * - Static IR drop, partition
     - 1.0% (base), 0.8% (1.5 GHz)
     - 0.57% VDD, 0.65% VSS
     - 0.60% VDD, 0.69% VSS
   * - Static IR drop, top
     - 1.5% (base), 1.7% (1.5 GHz)
     - not run at this grade
     - 1.41% VDD, 1.23% VSS
   * - Static IR drop, summed
     - 2.5% per rail
     - not run at this grade
     - 2.02% VDD, 1.93% VSS
   * - SLVT share
     - 35% (flow's own cap 25%)
     - 4.6% top, 10.4% partition, 9.9% chip
     - the same layout
   * - Starting utilization, partition
     - 62%
     - 60.5% at the floorplan
     - the same layout
   * - Die area
     - 35,200 um2 partition, 221,300 um2 top
     - 35,175 um2, 221,253 um2
     - the same layout
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass at the partition (run 42); the top's GDS is run 43's
     - pass at both levels (runs 40, 43)
   * - Flood drops, rate
     - 0, 1.99 or more
     - 0, 2.000
     - 0, 2.000
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 98.5% partition; 99.6%, 98.7% top
     - the same
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - partition 23 of 30 and 19 of 20
     - partition 23 of 30, 19 of 20; top 28 of 30 and 17 of 20
   * - Power (workload, TT)
     - 630 mW budget at 1.5 GHz
     - 126.7 mW a partition
     - 133.1 mW a partition, 594.4 mW the block
   * - Cells placed
     - 
     - 117,612 a partition, 50,462 top
     - the same layout
   * - Spare cells
     - about 1%
     - 1,152 a partition (1.04%), 405 at the top (0.91%)
     - the same layout

The block's GDS of release 2.0 (``build/top/final.gds``, partitions merged)
has sha256 ``d54f306775ebfbd0b1a7fb807659d317aeb741c695b2e4d625bee59239c4142c``,
and the partition's (``build/quad/final.gds``)
``cf25fc9cd2e4b902b573cb222cd4985264ec74e7c8a423532af8bd1f7f55d7db``, both
from commit 880bb92. Run record 21 compares release 1.1 with 2.0 at both
grades.

What release 2.0 closed:

- ECO 1 folded into ``rtl/``, ``model/``, ``tb/`` and ``constraints/``; the bench
  and reference model equal the locked copies, and the lock holds the 1500
  limits.
- The 1.5 GHz grade: its configurations, design files and func constraints
  (written by ``scripts/grade_files.py`` from the base files, checked in CI),
  the specification's section on the grades, and the design review's round
  on them (``doc/``).
- The partition closed at 666.7 ps from the first run; no RTL stage was cut
  (record 20).
- The top's ``tready`` paths: the FIFO pops on a registered copy of the pin
  with a skid beat, and each port's output flops stand as a cluster under
  its pins (record 20). The partitions' clock pins arrive with the top's
  registers again (record 21).
- The flow holds each level's SLVT share at 25% or less at every stage.
- Spare cells at both levels (integration notes, spare cells), left out of
  equivalence and off the scan chains, with their bad inputs (``make
  spare-bad-inputs``).
- The six flops of the frame interrupt are on scan chains.
- ``eco/`` is a flow for the next change (``eco/README.rst``), shown to rebuild release
  1.1's ECO'd top byte for byte.
- The hand-off views of the 2.0 layout, with the stand-alone SDC of both
  grades: ``make handoff`` on a clean checkout of 4f4fba5 passed 24 of 24
  items at the partition and 22 of 22 at the top, and the grade SDC's check
  failed on its bad input (base period under the grade's name).

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1 on the top: ``STATUS[2]`` (FRAME) and
``IRQ_EN[2]`` raise ``irq`` once a frame, from port 0's first beat of each frame
(specification, frame interrupt; interface, register map). It changed the
top alone, as patches and a stage script on the 1.0 routed top, and kept the
1.0 partition byte for byte. Its sources are those of commit 8d018ab, where
``make gds eco1`` from an empty build gives the 1.0 partition GDS
(``ced69c99...``), the 1.0 top GDS (``77efd059...``) and the ECO'd top GDS
``9666f4fae72ddd5ea67c0fae634369e2d3f402ef9a8c60653e398d5ae56ba55f``, byte for
byte (run record 19). Run 35, the whole sign-off run of the ECO'd top on
commit 571a0e5, was SIGNOFF OPEN on its levels item alone: setup +14.0 ps,
hold +8.5 ps, static drop 1.34%, 564.4 mW, 136 cells added and 202 nets
rerouted, and every project check passed on it with the partition's run 30.
``make signoff`` was not run whole at one commit, and no release-bar runs were
made for 1.1. The six flops that the ECO added were on no scan chain.

Release 1.0
-----------

Release 1.0 is the layout of commit 00361ae, with its release runs on
b8f7497. It is not signed off. Its GDS files have these sha256:

.. list-table::
   :header-rows: 1

   * - GDS
     - sha256
   * - ``build/quad/final.gds`` (``hdrf_quad``)
     - ``ced69c992b46cad3c6c115db7f74962572470b7213fa770592adddf22853fbf7``
   * - ``build/top/final.gds`` (``hdrf_top``, partitions merged)
     - ``77efd059437c169f670ee0aa2e8fcc70d1765ffe5777653a643cfbf9685f306a``

The ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and ``flow/`` of 1.0 are unchanged
since, and ``make gds`` from an empty build gave both files byte for byte on
clean checkouts of 8925c6e and of 8d018ab (run record 19).
Commit c455059 later changed only how the bench's reference model reads the
head of a queue, after one Verilator build dereferenced an empty queue; CI's
bench, mutant and coverage checks of both levels on it gave the figures of
runs 30 and 31 (record 18), and the release runs were not repeated.

- What it contains: the RTL, bench and reference model; the constraints for
  ``func`` and ``shift`` at both levels; the flow to GDS; and the hand-off views
  of ``make handoff`` (GDS with the four partitions merged, DEF, routed
  netlists with scan, SPEF at SS, TT and FF, stand-alone SDC, the partition's
  LEF and Liberty at SS, TT and FF, the scan description and the port capture
  report), whose check passed at both levels, with the integration notes in
  ``doc/integration.rst``.
- ``hdrf_quad``: SIGNOFF OPEN in run 30 (only the mutant draw open) and
  SIGNOFF FAIL under the release bars in run 32, on the mutant draw alone:
  22 of 30 by the top's bench, bar 85%.
- ``hdrf_top``: SIGNOFF OPEN in run 31 and SIGNOFF FAIL under the release bars
  in run 33, on its levels item alone, which reads the partition's run as
  OPEN. Its own mutant draw passes (27 of 30), and every figure of both
  release runs equals the recorded one.
- Still listed in ``signoff/pending``: the partition's mutant draw (23 of 30
  with both benches, 22 by the top's bench alone; each survivor is argued
  there) and the top's levels item that reads it.
