Runs 19 and 20: the second whole sign-off runs
==============================================

Run 19 is ``signoff run signoff/hdrf_top.toml -j 8 --record`` on a checkout of
commit cab5830, with the top and partition built by ``make gds`` from that
commit. It carries the three changes of record 10 and the fixed GDS merge. It
ended FAIL only because the DRC row of the pending list had nothing left under
it: 26 checks passed, DRC among them, and the sensor inputs' port buffers
(a ``tool:`` row) and the levels item stayed open.

::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row hdrf_top:drc:*: remove the row
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
           fail hdrf_quad: no run of its own has judged this GDS
   SIGNOFF FAIL hdrf_top (not signed off): 26 passed; failed: drc; open: electrical, levels

The DRC row goes with this record. The deck samples 448 of the top's 2240
windows, so the run judged a fifth of the die. The levels item needs a whole
run of the partition on the same GDS, which is run 20.

==============================  =======================  ======================
Top                             Run 16 (commit 4af5410)  Run 19 (commit cab5830)
==============================  =======================  ======================
Setup, func, SS                 +12.2 ps                 +11.5 ps
Hold, func and shift, FF        +9.5 ps (shift cut)      +8.9 ps
Setup, shift, SS                --                       +1295 ps
core_clk latency, SS (own)      --                       551 ps, skew 47.9 ps
Port register skew              --                       8.9 ps
Static IR drop                  9.28% VDD (points off)   1.42% VDD, 1.18% VSS
Power (workload, TT)            --                       58.0 mW, estimate
Lines, branches                 --                       99.7%, 98.6%
Mutants, all and control        26 of 30, --             26 of 30, 16 of 20
DRC markers judged              61 rules failed          0
LVS                             failed (misplaced)       passed
Placed cells                    --                       49,184
==============================  =======================  ======================

The power and IR figures rest on the SRAM and partition views, which are
typical only or give no power, so they are estimates.

Run 20 is the partition's whole run (``signoff/hdrf_quad.toml -j 8 --record``)
on commit e503624, the same GDS as run 19's (the merge now streams without
time stamps) and the partition's own bench added to the top's. It ended OPEN
with 27 checks passed and only the mutant draw open:

::

   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught
           note: all: 70.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF OPEN hdrf_quad (not signed off): 27 passed; open: mutants

The partition bench checks the partition's link outputs directly, but it
catches none of the nine survivors of the main draw, and the control draw is
19 of 20 with the top's bench alone. Each survivor was simulated against the bench's
three runs and compared at every partition output in every cycle: the listed
reasons are in ``signoff/pending``. The partition's figures are those of run 15
(same layout), with coverage now 99.8% of lines and 98.4% of branches. A
partial run of the top (``--only levels``) on the same GDS then read the
partition's report as OPEN, which leaves the top's levels item open.

The flat checks (``make flat-checks``) read both runs:

=================================  ==========================  ================
Check                              Run 15 and rebuilt top      Runs 19 and 20
=================================  ==========================  ================
Flat setup, func, SS               +11.2 ps                    +11.2 ps
Flat hold, func and shift, SS/FF   +9.6 ps at FF               -10.3 ps at SS
core_clk skew, flat, SS            121.8 ps                    94.2 ps
core_clk insertion, flat, SS       618.2 ps                    626.3 ps
Port capture, setup and hold       +12.9 ps, +122.6 ps         +12.9 ps, +122.6 ps
IR drop summed, VDD and VSS        2.32%, 2.12%                1.95%, 1.77%
SLVT share, chip                   5.3%                        5.2%
=================================  ==========================  ================

The flat hold misses are all on paths from the ``axisN_tready`` inputs to the
AXI output registers, 30 endpoints at SS and 18 at FF. The flat check counts
the port budget from the mean ``core_clk`` arrival over all registers of the
chip, 556.2 ps at SS, while the top's own registers lie at 588.3 ps. In the
flow the top's registers came out at a mean of 570.0 ps after the partition
pins were balanced, against 537.0 ps before. The top's own run, which counts from its own registers, passes these paths (+8.9 ps at FF).
Inside the chip every path meets hold. The miss is listed as ``flat_timing``.
