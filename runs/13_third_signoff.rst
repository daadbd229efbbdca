Runs 23 and 24: the third whole sign-off runs
=============================================

Runs 23 (partition) and 24 (top) are whole ``signoff run`` sessions with
``-j 8 --record`` on the layout of commit f21d1a5, built by ``make gds`` at
eight threads: the frozen outline, the sensor band with the top's buffers, the
partition's matched sensor delay, the partitions' clock pins hung against the
top's registers, and the RTL cleanup that lets equivalence run without taking
X as don't-care. Each ran alone on the machine's copy of that build.

Partition, run 23
-----------------

::

   OPEN  mutants      1 of 2 items passed, 2930 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
           note: all: 66.7% by the design's own bench alone, which is what binds at a release
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN hdrf_quad (not signed off): 27 passed; open: mutants

Every other check passed, the die area goal among them (35,175 um2 against
35,200). Setup is +27.6 ps at SS and hold +9.5 ps at FF in both modes, the
IR drop 0.61% on VDD and 0.62% on VSS against the partition's 1.0%, and the
equivalence check proved 76,258 of 76,260 compare points, with the other two
(bit 20 of two blend registers of one lane) resting on 20,000 random cycles.
The draw moved with the RTL cleanup. Run 20's survivor on the packer's
``tlast`` (mutant 9) is now caught by the partition bench's check of every
output in every cycle, and two new survivors (the reset term of the
configuration's pending update, and dispatch's frame decision after a stop)
are not analysed yet. The other seven are argued in the pending row.

Top, run 24
-----------

::

   FAIL  ir           0 of 2 items passed, 1593 s
           fail drop/VDD: 4.7604 % (at most 1.5), 33.3 mV at u_quad1 (206.16, 140.704)
           fail drop/VSS: 6.142 % (at most 1.5), 43 mV at u_quad3 (628.92, 140.32)
   FAIL  mutants      1 of 2 items passed, 4161 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5097 s
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL hdrf_top (not signed off): 26 passed; failed: mutants, ir; open: levels

Setup is +12.9 ps at SS and hold +9.8 ps at FF in both modes, the sensor
inputs' port buffers pass (electrical 13 of 13), DRC and LVS pass, and the die
area goal is met (221,253 um2 against 221,300). The run took 85 minutes, DRC
most of it.

The IR figure changed in kind. Run 19 gave the partitions no power and read
1.42% and 1.18%. This run gives each partition its whole power from its own
run (125.7 mW, 0.180 A), and the drop map's worst points are the partitions'
centres, where the voltage file holds each partition as a single terminal on
M1. The top has no metal there: the partition takes its supply from 62
full-width M6 stripes a net, which the top's M7 straps cross. The top's grid
was not changed between runs 19 and 24 (its supply vias from M6 up agree in
count), so the rise comes from where the check draws the
partitions' current. The item is listed as a fault of the check, and no own
check stands in for it yet.

The top's mutant draw moved with the RTL cleanup for equivalence, to 25 of
30. The bench of the last commit catches two more (a counter read racing a
core reset, and long row 0 without its short row after a core reset), which
gives 27 of 30 on the RTL of that commit.

Flat checks on runs 23 and 24
-----------------------------

==============================  =================  ================
Figure                          Runs 19 and 20     Runs 23 and 24
==============================  =================  ================
flat setup, func, SS            +11.2 ps           +12.8 ps
flat hold, both modes, SS / FF  -10.3 / -1.4 ps    +26.3 / +9.5 ps
port capture, setup / hold      +12.9 / +122.6 ps  +98.3 / +73.4 ps
data-to-clock spread            47.6 ps            1.5 ps
core_clk insertion / skew       626.3 / 94.2 ps    589.6 / 74.1 ps
top registers / chip, mean      588.3 / 556.2 ps   529.2 / 536.7 ps
rx_clk insertion / skew         247.7 / 8.8 ps     277.5 / 11.6 ps
IR summed, VDD / VSS            1.95 / 1.77%       5.37 / 6.76%
SLVT, chip                      5.2%               7.6%
==============================  =================  ================

u_quad3's registers come out at 572.2 ps, 43 ps after the top's, because no
tree net near its pin arrived early enough; the other three sit within 5 ps.

Changes after these runs
------------------------

The commits after f21d1a5 change dispatch, the aligner and the threshold
requests for long rows cut short (a long row is skipped while more than 16
padding words of an earlier cut row are still to be sent; design review rows
19 to 19.7), with the model and bench cases that go with them. The layout of
that RTL was built and checked by the flow and by the flat checks on the
flow's extraction only; it has not had a whole sign-off run.
