ECO 1: the frame interrupt on the routed top of release 1.0
=============================================================

The driver asked for one interrupt per frame, so that it can change GAIN,
KNEE, MOTION and EST between frames without polling. Release 1.1 adds
``STATUS[2]`` (FRAME) and ``IRQ_EN[2]``, set by port 0's first beat of each
frame, as the specification's section on the frame interrupt describes. The
change is to the top alone, made as a functional ECO on the 1.0 routed
database of ``hdrf_top``: the partition keeps its 1.0 layout, views and GDS.

How it is built
---------------

``eco/rtl.patch`` adds a toggle register in ``core_clk`` to ``hdrf_top`` and,
in ``hdrf_ahb_regs``, the synchronizer (``hdrf_sync``), a compare register,
``status[2]`` and ``irq_en[2]``. make applies it, with the model and bench
patches, to a copy in ``build/eco1/src`` and synthesizes the copy with the
project's synthesis script and settings. ``eco/netlist_diff.py`` then compares
the new netlist with the 1.0 one by register name. Synthesis rebuilt even
untouched modules differently (the estimator and output stages came out 18
and 8 cells smaller), so a comparison of shapes called 3,966 register inputs
changed. The script therefore simulates both netlists on 4,096 random values
of every register, macro and port, and proves the inputs that the values
can't tell apart equal with the z3 solver::

   inputs and outputs equal on random values and proved equal 24881
   named cells reused from the old netlist 976
   changed inputs and outputs 2
     u_ahb_regs.irq$_SDFF_PP0_ D
     u_ahb_regs.hrdata[2]$_SDFFE_PP0P_ D
   added registers 6
   cone cells to create 82
   boundary nets 39

An answer of the solver other than sat or unsat, a cell without a
function, or a register that would have to be removed stops the script; ``make
eco1-bad-inputs`` feeds it the two netlists swapped and sees it stop on the
six registers that it would have to remove. Random values alone missed
``hrdata[2]``, whose new term needs the STATUS
address in ``addr_q`` (one value in 1,024) and a read in the wait state; the
solver found it. The hand-placed reset bypass cell of ``hdrf_reset_sync``
and other cells that keep their name and are proved equal are reused, so the
patch copies no second reset bypass.

``eco/eco1.tcl`` reads ``build/top/route.odb`` and copies the 82 cone cells and
six registers in, under the names that the database gives to 1.0's (brackets
escaped). Each 1.0 net that the patch reads gets one isolation buffer
(``BUFx2``) beside its driver, so a 1.0 path sees one small input more and
none of the new wire. The eight gates of the old ``irq`` and ``hrdata[2]``
cones then drive nothing and are swept. A new register is placed at the
median of the 1.0 cells that drive its data cone, and the other new cells at
the median of their neighbours. Fill is taken out in a window around each new
cell, and only the new cells are legalized, with every 1.0 cell locked. An
added register hangs on the clock net of the nearest 1.0 register of its
clock. With every 1.0 cell and net dont_touch, repair on the placement's wires
then sizes new cells and buffers new nets only; incremental global routing,
detailed routing, extraction, a second round of repair where a new path
still misses, fill and the GDS stream follow. The stage takes about a minute
on 8 threads.

What failed on the way
----------------------

* A comparison by shape called 3,966 inputs changed (15,294 cells to copy),
  and random values alone missed ``hrdata[2]``; the solver settles both.
* The patch's cone of ``frame_seen`` ran through the reset synchronizer's
  bypass cell and would have copied it, with ``core_clk`` and ``hclk`` among
  the boundary nets, which the router refused to touch (the trunk's nets are
  dont_touch). Named cells proved equal are now reused, and the added
  registers' clock pins are left out of the cones.
* With the new AND gate hung straight on ``axis0_tready`` behind its port
  buffer, three 1.0 paths into ``u_axis0`` went from +10.5 to -3.1 ps. The
  isolation buffers restored them.
* Placed at the mean of everything that it connects to, the toggle register
  landed 230 um from ``u_axis0``, by the core reset, and its ``tready`` path
  missed by 165 to 227 ps. Placing registers by the median of their data
  cone's drivers put it beside ``u_axis0.tuser``, and the path met without
  repair.
* Run 34, the first whole sign-off run of the ECO'd top (commit 8b14edc), was
  stopped ten minutes in, after two failures::

     FAIL  parasitics   0 of 3 items passed
           fail SS: 5 of 50687 loaded nets have no or partial parasitics (unrouted or open?):
           clknet_leaf_2_hclk, eco1_u_ahb_regs._0010_, ...
     FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 5 pins over; worst eco1_u_ahb_regs.u_frame_sync._07_/B 0.5229 ns
           (at most 0.32), eco1__3285_/A3 0.4971 ns (at most 0.32)

  The new registers had been created with their names' brackets unescaped,
  where the database holds 1.0's escaped, so the netlist and the parasitics
  written from it did not pair on the nets that reach them. And the stage
  repaired only setup and hold, so the 230 um wire from the frame toggle
  beside ``u_axis0`` to the synchronizer beside the register block, and two
  other long new nets, kept their slew. The stage now escapes the names and
  runs ``repair_design`` and ``repair_timing`` on the placement's wires before
  routing (6 slew buffers, 3 hold buffers).
* With the constraints read on the placement's estimate for that repair,
  every ``tready`` path read 3 ps worse after routing (+7.4 ps), because the
  port budgets take their reference from the registers' clock arrivals when
  the constraints are read. They are read again on each extraction, and the
  routed figure is 1.0's +10.5 ps.

Result of the stage
-------------------

::

   cells added              136 (and 59 fill)
   cells removed            436 (428 of them fill)
   routing violations         0
   antenna violations         0
   worst setup slack       10.5 ps
   worst hold slack         8.8 ps

The 136 added cells are the 82 cone cells, the 6 registers, 39 isolation
buffers, 6 slew buffers and 3 hold buffers. The sign-off's frozen check
counts the same (``cells_added`` 136, ``cells_removed`` 8, ``cells_resized``
0, ``cells_moved`` 0, ``nets_rerouted`` 202), against goals derived from the
patch: no 1.0 cell moved or resized, the 8 swept gates removed, at most the
127 patch cells and 20 repair buffers added, and at most 230 nets rerouted,
that is one new net for each added cell (147 at most) and the 47 nets of 1.0
that gain or lose a pin (39 read by the patch, 2 old data nets and 6 clock
nets), with a fifth again for neighbours that the router moves. The fill
taken out and placed again is not counted by the check, since fill names
follow their sites.

The layout of 1.0 is unchanged. On a clean checkout of 8d018ab with an empty
HOME, ``.ci/run`` (``make ci`` at 8 threads) passed in 1,944 s, with two DRC
draws running beside it, and ``make gds eco1`` on the same build then gave
the partition GDS ``ced69c99...`` and the top GDS ``77efd059...`` of release
1.0 byte for byte, and the ECO'd top GDS ``9666f4fa...``, the same as in the
checkout of run 35. A clean checkout of 8925c6e had given the two 1.0 files
too.

Whole sign-off run of the ECO'd top
-----------------------------------

Run 35 is ``signoff run signoff/hdrf_top_eco1.toml -j 8 --record`` on a clean
checkout of 571a0e5, after ``make gds eco1 NUM_THREADS=8`` from an empty
build. Its levels item reads the partition's run 30 (00361ae), copied into
the checkout's ``build/signoff/hdrf_quad``: the partition's GDS and RTL are
those of run 30, so that run was not repeated. ``runs/signoff.csv`` holds the
run's figures under ``hdrf_top_eco1``::

   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 8 changes
         note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  bench        20 of 20 items passed
         note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed   (90% of 30, 90% of 20 in control)
   PASS  drc          3 of 3 items passed, 4053 s
   OPEN  levels       0 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF OPEN hdrf_top_eco1 (not signed off): 29 passed; open: levels

===============================  ==================  ==================
Figure                           run 31, 1.0 top     run 35, ECO'd top
===============================  ==================  ==================
setup, func, SS / TT / FF (ps)   +13.0 / +111.6 /    +14.0 / +111.4 /
                                 +163.6              +163.5
hold, func, SS / TT / FF (ps)    +27.2 / +15.6 /     +27.2 / +15.6 /
                                 +8.5                +8.5
setup, shift, SS (ps)            +1380.4             +1380.4
hold, shift, FF (ps)             +8.5                +8.5
static IR drop, top              1.34%               1.34%
power, workload at TT (mW)       564.4               564.4
placed cells                     49,302              49,430
cell area (um2)                  7,842.8             7,854.3
wire (um)                        420,730             422,264
DRC violations in the draw       0                   0
===============================  ==================  ==================

Power and IR drop rest on the typical-only SRAM views and are estimates.

The project's checks ran in the same checkout on runs 35 and 30: ``make -k
handoff-eco1 netlist-checks-eco1`` and ``make flat-checks-eco1``. Equivalence
of the routed netlist with the patched RTL: EQUIVALENT. Scan shift: 68 of 68
chains. Reset simulation: 16 of 16 control outputs known. Flat timing: func
setup +5.7 ps at SS, hold +8.2 ps at FF; shift +1629.3 and +8.2 ps. Port
capture: setup +90.6, hold +74.1 ps, spread 1.5 ps at most on each instance.
core_clk 594.2 ps insertion, 46.2 ps skew; rx_clk 274.2 and 16.1 ps. Summed
IR drop 1.96% and 1.80%. SLVT 1.8% of the top, 7.7% of the chip. The first
hand-off check failed on the stand-alone SDC, whose first line named the
patched copy's build path; ``scripts/handoff_sdc.py --origin`` now names
``constraints/hdrf_top.MODE.sdc with eco/constraints.patch``, and the check
passes 21 of 21.

The six added flops are on no scan chain, so scan can't test them, and the
chains and the scan description are those of 1.0. The bench's twelve runs
take 43 s together, over the 40 s that the sign-off asks for speed.

DRC draws on the ECO'd top
--------------------------

Beside the runs, ``signoff run signoff/hdrf_top_eco1.toml --only drc --seed N
-j 3`` (``-j 4`` for seeds 4 and 5), each with an ``--out`` of its own, drew
further windows of the ECO'd GDS (``9666f4fa...``). Each draw judged 448 of
the 2240 windows, and every one passed. ``scripts/drc_windows.py`` counts
the windows judged over the draws::

   run 35 (its own draw)   448 clips on 445 windows
   seed 2                  448 clips on 444 windows
   seed 3                  448 clips on 445 windows
   seed 4                  448 clips on 443 windows
   seed 5                  448 clips on 445 windows
   judged over all runs: 1138 of 2240 windows (50.8%)
   seed 6                  448 clips on 448 windows
   judged over all runs: 1260 of 2240 windows (56.2%)

Run 35 and seeds 2 and 3 judged 845 windows together, as the same three
draws did on the 1.0 top in record 18, which suggests that a seed draws the
same windows on both layouts; seeds 4 and 5 then added 293. Seed 6
added 122 more. The script places clips by overlap and can be off by a few
windows. The draw of seed 7 was still running when this record was written
and is not counted.
