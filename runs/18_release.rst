Release 1.0: the fifth whole sign-off runs and the release runs
===============================================================

All runs of this record started from an empty ``build/`` in a clean checkout.
Commit 00361ae differs from d07f9e8 (run 29) only in the Makefile's release
target, the pinned core count and the documents, so its layout is that of
run 29: the partition's GDS is byte for byte that of runs 25 and 26 (sha256
``ced69c99...``), and the top's routed stage repairs setup to 10 ps on the
extracted wires.

Steps, in this order:

1. ``make gds NUM_THREADS=8`` on 00361ae: both levels to GDS. The top's
   routed stage read +10.5 ps of setup and +8.8 ps of hold, as in run 29.
2. ``signoff run signoff/hdrf_quad.toml -j 10 --record`` (run 30), then the
   same for ``hdrf_top`` (run 31): the whole sign-off runs of ``make
   signoff``, with ``--record`` so that ``runs/signoff.csv`` holds their
   figures. The partition's figures were unchanged; the top's setup went
   from +2.8 to +13.0 ps, its cell area from 7,828 to 7,843 um2 and its wire
   from 420,331 to 420,730 um, which commit b8f7497 records.
3. ``make -k handoff netlist-checks`` and ``make -k flat-checks`` on the same
   build.
4. ``signoff run signoff/LEVEL.toml -j 10 --release --out
   build/signoff/release/LEVEL`` on b8f7497, the top first (run 33), then the
   partition (run 32). The release runs got folders of their own so that the
   flat checks keep reading runs 30 and 31; the top's levels item reads the
   partition's run 30 in ``build/signoff/hdrf_quad``, which is on the same GDS
   and RTL. b8f7497 differs from 00361ae only in ``runs/signoff.csv``.
5. Further draws of the DRC deck, ``--only drc --seed N`` with a folder of
   their own, beside the runs.

Whole sign-off runs
-------------------

Run 30, ``hdrf_quad``: SIGNOFF OPEN, 27 checks passed, the mutant draw open::

   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
         note: all: 73.3% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone
   SIGNOFF OPEN hdrf_quad (not signed off): 27 passed; open: mutants

Run 31, ``hdrf_top``: SIGNOFF OPEN, 28 checks passed, the levels item open
because it reads run 30::

   PASS  mutants      2 of 2 items passed   (27 of 30, 17 of 20 in control)
   PASS  drc          3 of 3 items passed, 3644 s
         note: the deck ran on 448 of the die's 2240 windows; --seed draws others
   SIGNOFF OPEN hdrf_top (not signed off): 28 passed; open: levels

=============================  ==================  ==================
Figure                         run 30, partition   run 31, top
=============================  ==================  ==================
setup, func, SS (ps)           +34.7               +13.0
hold, func, FF (ps)            +9.7                +8.5
setup, shift, SS (ps)          +1996.5             +1380.4
hold, func, SS / TT (ps)       +21.8 / +15.5       +27.2 / +15.6
static IR drop, VDD / VSS      0.62% / 0.63%       1.34% / 1.17%
power, workload at TT (mW)     126.5               564.4
placed cells                   113,120             49,302
die area (um2)                 35,175              221,253
coverage, lines / branches     99.7% / 98.5%       99.6% / 98.6%
mutants, all / control         23 of 30 / 19 of 20 27 of 30 / 17 of 20
DRC windows judged             76 of 378           448 of 2240
=============================  ==================  ==================

Power and IR drop rest on the typical-only SRAM views and are estimates, as
is every figure on an SRAM path.

Hand-off and netlist checks
---------------------------

``make handoff`` passed at both levels (23 of 23 and 21 of 21 items). The
partition's Liberty views, each written in a session with its own corner
alone, give a median clock-to-output of 201.8 ps at FF, 251.3 ps at TT and
338.5 ps at SS over 171 outputs. The hand-off session put the mean
``core_clk`` arrival at the top's 11,369 registers at 521.5 ps at SS (early
484.6, late 558.4), and that of ``hclk`` at its 445 registers at 181.2 ps;
both stand as numbers in the hand-off SDC. Equivalence of both routed
netlists (918 and 1,187 compare points), the scan shift of all 15 and 68
chains, and the reset simulation passed.

Flat checks
-----------

``make flat-checks`` on runs 30 and 31 passed every check::

   PASS func setup at SS     WNS 5.8 ps        PASS func hold at FF      WNS 8.2 ps
   PASS shift setup at SS    WNS 1629.3 ps     PASS shift hold at FF     WNS 8.2 ps
   PASS port_capture         worst setup 90.6 ps, hold 74.1 ps, spread 1.5 ps at most
   PASS clock_tree           core_clk 593.4 ps, skew 46.2 ps; rx_clk 274.2 ps, skew 16.1 ps
   PASS slvt                 8.3% a partition, 1.8% top, 7.7% chip
   PASS floorplan            partition 60.1% at floorplan; channels 6.912 to 6.948 um
   PASS ir_sum               1.959% VDD, 1.802% VSS

Flat func setup at SS, which missed by 3.5 ps on four ``tready`` paths on the
layout of runs 25 and 26 (record 17), is met by 5.8 ps. The clock figures are
those of record 17, since only the top's repair changed: the chip's mean
``core_clk`` arrival is 567.8 ps at SS against 561.9 ps for the top's own
registers, so the flat view still reads every port path 5.9 ps worse than
the top's sign-off, and the routed margin of 10 ps covers it.

DRC draws
---------

The sign-off's deck judges a draw of the die's windows in each run: 76 of the
partition's 378 and 448 of the top's 2,240. The release runs drew the same
windows as runs 30 and 31. Further draws ran with ``--only drc --seed N -j 4``
(the top's third with ``-j 6``) in folders of their own, and every one passed
with no marker outside the rules that stock blocks break too.
``scripts/drc_windows.py`` places each window's clip on the die and counts the
windows judged over the draws::

   hdrf_quad  runs 30 and 32, seeds 2 to 5: 226 of 378 windows (59.8%)
   hdrf_top   runs 31 and 33, seeds 2 and 3: 845 of 2240 windows (37.7%)

The draws overlap more than independent draws of a fifth would (five draws
of the partition would then judge about two thirds). The top's seed-2 draw
took 5,478 s at four cores, and the third 4,665 s at six.

Release runs
------------

Run 32, ``hdrf_quad`` under the release bars: SIGNOFF FAIL on the mutant
draw alone, which binds there on the top's bench::

   FAIL  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught
         control: 95 % (at least 70), 19 of 20 caught
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL hdrf_quad (not signed off): 28 passed; failed: mutants

Survivor 9 (``tlast`` of the output packer not gated by ``present``), which
the partition's own bench catches, is the one more than in run 30.

Run 33, ``hdrf_top`` under the release bars: SIGNOFF FAIL on its levels item
alone, which reads the partition's run 30 as OPEN::

   PASS  mutants      2 of 2 items passed   (27 of 30, 17 of 20 in control)
   PASS  drc          3 of 3 items passed, 3530 s
   FAIL  levels       0 of 1 items passed
         fail hdrf_quad: build/signoff/hdrf_quad/report.json says OPEN
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL hdrf_top (not signed off): 29 passed; failed: levels

Every figure of both release runs equals the recorded one (the record
check's 17 items at each level). Release 1.0 is therefore the layout of runs
30 to 33, not signed off: at the partition the mutant draw misses its bar,
and at the top nothing else fails.

After the release
-----------------

A rehearsal of CI in a clean clone of 27508e9 stopped in the coverage check of
the partition: that clone's coverage build of the partition's bench read the
head of an empty queue of the reference model (``open_rows``, a null handle)
where every build before had not, because Verilator 5.046 compiled the
``&&`` of the queue's size test and the head's field into a bitwise AND there.
Commit c455059 puts every read of a queue's head inside its own size or null
test, in the model and the top's bench; what the bench checks is unchanged.
The sources' sign-off checks of CI on c455059 (bench, mutants and coverage of
both levels) gave the figures of runs 30 and 31: the partition 23 of 30
mutants (73.3% by the top's bench alone), 19 of 20 in control, 99.7% of lines
and 98.5% of branches; the top 27 of 30 and 17 of 20, 99.6% and 98.6%; no
flood drops at a flood rate of 2.0. The release runs were not repeated on
c455059.
