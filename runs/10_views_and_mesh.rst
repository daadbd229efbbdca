Run 17: partition views by mode, partition clock pins and the M8/M9 mesh
=======================================================================

Run 17 is a series of partial sign-off runs of the top (``--only
ir,slack,electrical``, then with ``constrained`` and ``clocks``), each on a top
built into a folder of its own from the flow of commit 2f4c80c with the edits
below. They judged three items that run 16 and its partial rerun had left
open: hold in shift mode at the sensor inputs, the top's IR drop share, and
the spread of the partitions' ``core_clk`` pins behind the flat skew.

Shift hold at the sensor inputs
-------------------------------

The partition's timing view carried the capture checks of its sensor pins in
every mode. In shift mode every scan flop takes SI, so these checks time
nothing, but the shift budget lets the sensor data change at the ``rx_clk``
pin, and the view's 20 to 35 ps of capture hold then failed:

::

   fail hold/shift/FF: -0.039046 ns (at least 0), rx_data0[2] to u_quad0/rx_data[2]; 136 of 24459 endpoints miss

Each view now conditions the checks of an input whose paths all end on the D
pins of scan flops with ``when : "!scan_en"``, which the top's case analysis
switches off in shift mode. That covers 148 of the partition's inputs and 364
checks in each corner's view (``build/quad/reports/view_CORNER.rpt``). In
func the checks stand, so the sensor capture is still timed there. With the new
views every hold item of the top passes, and ``constrained`` still finds every
sensor input timed in both modes.

IR drop share
-------------

The drop map of the first partial run had its peak in the estimator column
between the partitions, and even cells within a few micrometres of a bump
dropped 9 mV. The currents in the solver's output were largest on M9 and M8
near each feed point (3.3 mA and 1.7 mA on single segments), so the mesh, and
not the rails, carried most of the drop. Halving the M8/M9 pitch to 12.5 um a
net, then widening the straps to 1.96 um (the kit's widest is 2 um), gave:

=====================================  ==========  ==========  ==========  =========
Mesh (M8 and M9, per net)              VDD drop    VSS drop    Setup SS    Hold FF
=====================================  ==========  ==========  ==========  =========
1.6 um every 25 um (run 16's)          1.79%       1.53%       +17.0 ps    -39.0 ps
1.6 um every 12.5 um                   1.53%       1.34%       +4.4 ps     +9.9 ps
1.96 um every 12.5 um                  1.42%       1.18%       +11.5 ps    +8.9 ps
=====================================  ==========  ==========  ==========  =========

The hold column of the first row is the shift-mode miss above; the later rows
have the new views. The supply points stay one a bump, on the centre of the
bump's own M9 strap.

Partition clock pins
--------------------

The tree builder takes a partition's clock pin for a plain sink. On the routed
top of commit 2f4c80c it reached ``u_quad1/core_clk`` at 252.5 ps and the
other three at 274.4 to 279.8 ps (SS, late, rising), which set the flat
skew over all registers at 121.8 ps. After the tree, each partition pin that
arrives more than 4 ps ahead of the latest now gets a buffer of its own in the
size that brings it closest. The choice is made on placement estimates, and
after routing the four pins lay at 277.8 to 295.5 ps, a spread of 17.7 ps
against 27.3 ps. The top's own registers moved later with the new mesh's
placement (mean 570.0 ps against 537.0 ps).

What was not judged here
------------------------

DRC and LVS of the new mesh were left to the whole run of the top, which
carries all three changes. Its first start, on commit 789d2c4, failed LVS at
once:

::

   fail gds/cells: 2 cells differ between the GDS and the database: u_quad2 (hdrf_quad) is not at its place in the GDS

The GDS merge took, for each partition, the instance nearest to the centre
that the partition should have, and with the east pair mirrored it moved
u_quad3's instance twice and never u_quad2's. It now finds each block by its
DEF point, which the reader keeps as the instance's displacement, and the run
was started again on commit cab5830. The GDS is also written without time
stamps now, so that a partition streamed again from the same DEF gives the
same file, which the top's levels check compares.

The flat clock check on the flow's own extraction of commit 789d2c4 (``make
clock-trees FLAT_FROM=flow``) gave 99.2 ps of core_clk skew over 105,137
registers at SS, against 121.8 ps before, and 610.4 ps of insertion.
