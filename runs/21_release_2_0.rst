Release 2.0: the whole sign-off runs of the new layout
======================================================

The 2.0 layout is the flow of record 20 with the clusters on the tree
builder's tree, built from an empty build of a clean checkout of commit
92c5046 by ``make signoff``. The partition's layout is the same in every run
below (``build/quad/final.gds`` sha256 ``cf25fc9c...``). The top's layout
of runs 40 and 41 (``a9730894...``) was replaced after run 41 by the one of
commit 880bb92, which changes only the lead of the partitions' clock pins.

Run 40: the partition at 1.5 GHz
--------------------------------

``make signoff`` ran ``hdrf_quad_1500`` first. Every check passed but two,
and make stopped there::

   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for hdrf_quad_1500: run once with --record, and commit it
   SIGNOFF FAIL hdrf_quad_1500 (not signed off): 27 passed; failed: record; open: mutants

The mutant draw is the base grade's, with the same seven survivors (the
pending row argues them). The record item needs a row of figures for each new
configuration, which only a run with ``--record`` writes, and this run had
none. The figures: setup +21.3 ps at SS and hold +9.7 ps at FF in ``func``,
static drop 0.60% on VDD and 0.69% on VSS (limit 0.8%), 133.1 mW at TT,
117,612 cells placed, 0 DRC violations over the 76 of 378 windows that the
deck drew, LVS clean. The shared part of the configuration listed the shift
mode first. An earlier partial run of power and IR had refused the workload
for that reason until ``power.mode`` named func (f5c53eb), and run 40 still
took shift as its main mode, so its figures give a period of 10 ns. Commit
50b13d4 puts func first in each grade's file.

Run 41: the top at 1.5 GHz
--------------------------

On commit 50b13d4, with the same layout, ``hdrf_top_1500`` ran with
``--record``::

   OPEN  levels       0 of 1 items passed
         fail hdrf_quad: build/signoff/hdrf_quad_1500/report.json says FAIL
   SIGNOFF OPEN hdrf_top_1500 (not signed off): 28 passed; open: levels

Setup was +11.8 ps at SS on ``axis3_tready`` to ``u_axis3.tdata[28]``, and
hold +4.5 ps at FF on ``axis0_tready`` to ``u_axis0.tdata[54]``: the
``tready`` selects bind both, as record 20 expected, and sign-off's own
extraction read them better than the flow's one-corner reading of -2.8 ps.
The static drop was 1.41% on VDD and 1.23% on VSS (limit 1.7%), power
594.4 mW at TT (budget 630 mW), mutants 28 of 30 and 17 of 20, DRC clean on
448 of 2,240 windows.

The flat checks on runs 40 and 41 (``make flat-checks-1500``) passed
everything but hold at FF, in both modes::

   FAIL func hold at FF     WNS -8.5 ps, TNS -231.6 ps, 96 failing (at least 0 ps)

   core_clk at SS   registers   mean       core_clk at FF   mean
     top              11687     584.4        top            371.0
     u_quad0          23594     571.4        u_quad0        360.7
     chip            106063     570.7        chip           360.4

Every failing end is an output cluster's flop behind a ``tready`` pin. The
flat check counts the port budgets from the mean over every register of the
chip, and the partitions' registers arrived 13.7 ps before the top's own at
SS and 10.6 ps at FF, so the chip's reference came early, which helps setup
(+15.8 ps flat) and costs hold. On the routed wires the top's stage had left
each partition pin 19.6 to 22.2 ps early with its slowest buffer
(``BUFx2``), because the pins had aimed 38 ps ahead of the placement's
estimate, a lead set for release 1.0's deeper tree (run 22). At a lead of
18 ps (commit 880bb92) the top's tap took no delay stage, the top's own mean
came 39 ps earlier, and the routed buffers landed within 1.1 ps of their
target; the flow's routed top read +9.9 ps of setup and +9.9 ps of hold, and
+11.7 ps at SS and +6.3 ps at FF read one corner at a time. Run 43 is that
layout.

Run 42: the partition at the base grade
---------------------------------------

On commit 50b13d4 and the same partition layout, ``hdrf_quad`` ran with
``--record`` and ended SIGNOFF OPEN with 27 checks passed and only the
mutant draw open (23 of 30, the same survivors). Setup was +63.8 ps at SS,
on a bank's accumulate path into its RAM's ``wd_in``, and hold +9.7 ps at
FF, as at 1.5 GHz. The static drop was 0.57% on VDD and 0.65% on VSS (limit
1.0%) at 126.7 mW.

Run 43: the top at 1.5 GHz on the layout of 880bb92
---------------------------------------------------

On commit 880bb92, from an empty build of a clean checkout whose partition GDS
equals run 40's byte for byte, ``hdrf_top_1500`` ran with ``--record``, with
the partition's runs 40 and 42 copied into its build for the levels item. It
ended SIGNOFF OPEN with 28 checks passed and only the levels item open. Setup
was +11.6 ps at SS, on ``axis3_tready`` to ``u_axis3.tdata[57]``, and hold
+10.0 ps at FF, on an estimator scan path, with the ``tready`` paths no longer
the worst. The static drop was 1.41% on VDD and 1.23% on VSS (limit 1.7%), and
the block drew 594.4 mW at TT against the 630 mW budget. Mutants were 28 of 30
and 17 of 20, coverage 99.6%, 98.7%.

Run 44 is a partial run of the base grade's top on the same layout (``--only
slack,clocks,electrical``), since a whole run did not fit after run 43: setup
+54.1 ps at SS on the same ``tready`` select, hold +10.0 ps at FF, shift setup
+1366.8 ps, and every clock and electrical item passed.

The flat checks ran on runs 40 and 43 at 1.5 GHz and on runs 42 and 43 at the
base grade, which read the same netlists and extraction, and passed every
item:

=============================  ===========  ====================  ====================
Check                          Limit        Base grade            1.5 GHz grade
=============================  ===========  ====================  ====================
Flat setup, func, SS           >= 0         +55.9 ps              +13.4 ps
Flat hold, func and shift, FF  >= 0         +8.9 ps               +8.9 ps
Flat setup, shift, SS          >= 0         +1621.5 ps            +1621.5 ps
Port capture, setup and hold   > 0          +93.2 ps, +75.9 ps    the same
Capture spread                 60 ps        2.3 ps                the same
core_clk insertion and skew    650, 120 ps  572.0 ps, 46.3 ps     the same
rx_clk insertion and skew      380, 60 ps   273.1 ps, 11.8 ps     the same
SLVT share                     35%          4.6% top, 10.4% a     the same
                                            partition, 9.9% chip
Static drop, summed            2.5% a rail  not run               2.02% VDD, 1.93% VSS
Starting utilization           62%          60.5%                 the same
=============================  ===========  ====================  ====================

The partitions' registers now arrive with the top's own. In the flat clock
report the chip's mean is 541.1 ps against the top's 542.7 ps at SS, and
350.3 ps against 348.4 ps at FF (runs 40 and 41: 570.7 against 584.4, and
360.4 against 371.0), and flat hold at FF is +8.9 ps where runs 40 and 41
gave -8.5 ps. The top's tree is also 40 ps shallower, since its tap needs no
delay stage.

Release 1.1 against release 2.0
-------------------------------

=================================  =================  =================  ====================
Figure                             1.1 (runs 30, 31,  2.0, base grade    2.0, 1.5 GHz
                                   35)                (runs 42, 44)      (runs 40, 43)
=================================  =================  =================  ====================
Partition setup, func, SS          +34.7 ps           +63.8 ps           +21.3 ps
Partition hold, FF                 +9.7 ps            +9.7 ps            +9.7 ps
Partition setup, shift, SS         +1996.5 ps         +2075.5 ps         +2075.5 ps
Top setup, func, SS                +14.0 ps           +54.1 ps           +11.6 ps
Top hold, FF                       +8.5 ps            +10.0 ps           +10.0 ps
Top setup, shift, SS               +1380.4 ps         +1366.8 ps         +1366.8 ps
Flat setup, func, SS               +5.7 ps            +55.9 ps           +13.4 ps
Flat hold, FF                      +8.2 ps            +8.9 ps            +8.9 ps
Port capture setup, hold, spread   +90.6, +74.1, 1.5  +93.2, +75.9, 2.3  the same
core_clk insertion, skew (flat)    594.2, 46.2 ps     572.0, 46.3 ps     the same
rx_clk insertion, skew             274.2, 16.1 ps     273.1, 11.8 ps     the same
SLVT share, top, partition, chip   1.8, 8.3, 7.7%     4.6, 10.4, 9.9%    the same
Static drop, partition (VDD, VSS)  0.62, 0.63%        0.57, 0.65%        0.60, 0.69%
Static drop, top (VDD, VSS)        1.34, 1.17%        not run            1.41% VDD, 1.23% VSS
Static drop, summed (VDD, VSS)     1.96, 1.80%        not run            2.02% VDD, 1.93% VSS
Power at TT, partition, block      126.5, 564.4 mW    126.7 mW, not run  133.1, 594.4 mW
Starting utilization, partition    60.1%              60.5%              the same
Cells placed, partition, top       113,120, 49,430    117,612, 50,462    the same
Spare cells, partition, top        none               1,152, 405         the same
=================================  =================  =================  ====================

``make handoff`` on the same build (commit 4f4fba5, which adds only
documents) passed 24 of 24 items at the partition and 22 of 22 at the top,
with the stand-alone func SDC of both grades, and ``make
handoff-bad-inputs`` saw the grade SDC's check fail on the base period
under the grade's name::

   FAIL hdrf_quad_1500.func.sdc: core_clk period ['709.2'], the 1500 grade runs it at 666.7 ps

Not run or not seen here: the base grade's top has no whole run on the
final layout (run 44 gives its timing), so its power, drop, DRC and mutants
at that grade were not judged; ``hdrf_quad_1500`` has no row in
``runs/signoff.csv``; DRC judged one draw at each level; no release-bar runs
were made.
