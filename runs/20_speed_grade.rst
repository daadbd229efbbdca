The 1.5 GHz grade: first runs, the tready skid and the output clusters
======================================================================

Release 2.0 is one new layout of release 1.1's function, driven by the 1.5
GHz constraints (``core_clk`` at 666.7 ps) and signed off at both grades.
These runs decided what the new layout needed. Every one is the flow of both
levels at 8 threads on the full design, with figures from the flow's own
reports (setup at SS, hold with SS and FF loaded together).

Run 36: the folded sources at 666.7 ps
--------------------------------------

Commit 165984f folds ECO 1 into the sources and points the flow at the 1.5
GHz constraints, with no other change. The partition closed at once, and
twice in a row with the same figures: +21.4 ps of setup and +10.0 ps of hold
after routing, 0 routing and antenna violations, SLVT 8.4% of all cells. The
path from lane 0's entry word to lane 3's input FIFO, which the plan expected
to need a register stage, was not among the worst hundred paths at any stage
(the worst routed path was a lane's fetch slot to its excess register, +45.5
ps on the run at 1.41 GHz's settings, +21.4 ps here), so no partition stage
was cut.

The top missed, and only behind the ``tready`` pins::

      slack levels buffers  start -> end
      -14.2      7       2  axis2_tready -> u_axis2.u_fifo.count[4]$_SDFF_PP0_
      -13.9      5       4  axis0_tready -> u_axis0.u_fifo.count[1]$_SDFF_PP0_
      -12.3      3       2  u_core_ctrl.load$_SDFF_PP0_ -> u_core_ctrl.cfg_max_age[31]$_SDFFE_PP0P_
       -8.9      2       6  axis1_tready -> u_axis1.tdata[36]$_DFFE_PP_

That is global routing; after routing the top read -2.3 ps, still on
``axis2_tready`` to the FIFO's fill level. The pin reached the FIFO's pop,
its pointers and its count through the load enable (a NOR2 and an OR2 after
the port buffer and a hold buffer), and the output flops themselves sat
about 23 ps ahead of the mean arrival that the pin's budget counts from. The
``u_core_ctrl.load`` path, a configuration enable with a wide fanout, was
repaired by the routed stage.

Run 37: the skid, the spare cells and the output clusters
---------------------------------------------------------

Three changes went in together. In the RTL (6960c89) the FIFO of each output
port pops on a registered copy of ``tready``, and a one-beat skid register
keeps the beat that the FIFO gave up while the copy trails the pin, so the pin
only chooses between load and hold at the output register (specification,
section Output). The bench passed at both grades, with flood drops 0 and a
flood rate of 2. The flow gained the spare cells (144 groups, 1,152 cells, in
the partition, 1.04% of its cells) and, at the top, each port's 67 output
flops placed as a 12 um wide cluster under the port's pins and hung on a
clock buffer of their own, tried on the nearby tree nets in four sizes, at
the mean arrival of the top's registers (misses of 2.4 to 15.7 ps on the
placement's estimate).

The partition came out at +15.4 ps and +9.9 ps with the spares, SLVT 10.4%.
The top stopped at the flow's gate before detailed routing: setup +0.3 ps
but hold -10.9 ps on 36 ends, every one a D pin of an output cluster
(``u_axis1.tvalid``, ``u_axis0.tready_q``, ``u_axis3.tdata[*]``). The pin's
minimum input delay is 0 from the mean arrival, and the timer credits no
common clock path between the reference register and the capture flop, so
about 30 ps of derate at FF come on top of the flop's hold time and the
uncertainty. With the flops at the mean, the select path was too fast for
hold and barely fast enough for setup, and hold buffers on it would cost
twice their FF delay at SS.

Run 38: the clusters on the tree builder's own tree
---------------------------------------------------

The same placement was taken through the clock tree, global and detailed
routing with the clusters left on the tree builder's own tree, which puts them
a little ahead of the mean. Global routing read -5.9 ps of setup (an
estimator average, 16 levels) and -1.4 ps of hold, and the routed top met
both: +10.1 ps of setup, the routed stage's own margin, and +5.1 ps of hold,
with 0 routing and antenna violations. The worst routed paths are the
``tready`` selects::

      slack levels buffers  start -> end
       10.1      3       4  axis3_tready -> u_axis3.tdata[28]$_DFFE_PP_
       11.2      2       5  axis0_tready -> u_axis0.tdata[36]$_DFFE_PP_
       13.5     12       5  u_estimator3.average_4[0]$_DFF_P_ -> u_estimator3.average_5[11]$_DFF_P_

The hang was taken out of the flow and the clusters stayed (92c5046). After
routing each cluster spans 13 to 17 um under its port's pins, 4 to 8 um deep.

Run 39: the flow's view against sign-off's, and one multiplexer
---------------------------------------------------------------

The flow times setup and hold in one session with SS and FF loaded, and the
signoff helper then takes as the port reference the register nearest the
mean at both corners. Sign-off, with one corner a run, takes the one nearest
the SS mean. Read that way, with SS alone and the same extraction, run 38's
routed top misses by 2.8 ps on the same ``tready`` selects that the flow read
at +10.1 ps, and hold at FF alone is +1.7 ps::

      Startpoint: axis3_tready, Endpoint: u_axis3.tdata[28]$_DFFE_PP_
       593.7   reference register u_estimator3.difference_3[16]/CLK (late)
       959.3   axis3_tready_port_buffer/Y
       978.8   hold7502/Y (BUFx6f_ASAP7_75t_SL)
      1007.6   remap4691/Y (OA21x2_ASAP7_75t_SL)
      1057.3   rebuffer2872/Y (BUFx5_ASAP7_75t_L)
      1126.7   u_axis3.tdata[28]$_DFFE_PP_/D, after an OR2, an OA331 and an INV
      1167.1   capture clock (early), -20.0 uncertainty, -23.2 setup
        -2.8   slack (VIOLATED)

The capture flop is about 40 ps ahead of the reference in real arrival, and
the derate on the two clock paths, with no common path credited, takes
another 53 ps. A later capture clock or a faster select moves slack between
setup at SS and hold at FF, at about two picoseconds of SS for one of FF,
since cells and clock buffers slow down alike from FF to SS. Setup plus
twice hold stays near +0.6 ps on run 38, so neither can be raised much
without the other falling.

A last trial kept the next beat and the held beat as whole nets in the RTL
(``keep``), so that the pin reaches each flop through one multiplexer. At
global routing, read one corner at a time, setup was +6.9 ps and hold -36.0
ps, worse than run 38's +4.2 and -9.8 at the same stage, because the select
became fast at FF while its fanout buffers still set the time at SS. It was
not kept.

======  =========  ======  ==========  =========  ====================================
Run     Level      Stage   Setup (ps)  Hold (ps)  Note
======  =========  ======  ==========  =========  ====================================
36      partition  route   +21.4       +10.0      folded sources, 1.5 GHz constraints
36      top        grt     -14.2       -3.3       ``tready`` to the FIFO's fill level
36      top        route   -2.3        +2.3
37      partition  route   +15.4       +9.9       with the spare cells
37      top        grt     +0.3        -10.9      clusters hung at the mean arrival
38      top        grt     -5.9        -1.4       clusters on the builder's tree
38      top        route   +10.1       +5.1       SS alone -2.8, FF alone +1.7
39      top        grt     +0.5        -30.4      one multiplexer after the pin;
                                                  SS alone +6.9, FF alone -36.0
======  =========  ======  ==========  =========  ====================================

Not done or not seen here: the plan's fallback of a register stage in the
partition was not needed and not tried; the SLVT share stayed at 10.4% in
the partition and about 3% at the top, far under the flow's cap of 25%,
because repair reached its targets with sizing; the summed drop and the
power at 1.5 GHz come from the whole runs, not from these.
