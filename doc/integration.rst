Chengdu-HDRF integration notes
==============================

Chengdu-HDRF is delivered as one hardened block, ``hdrf_top``, which holds four
placements of the hardened partition ``hdrf_quad`` (``u_quad0`` to
``u_quad3``) and its own logic and RAMs. The chip team places ``hdrf_top``
and needs the partition's views only to read the top's timing. Release 2.0
is a new layout of the same function, signed off at two grades: the base
grade with ``core_clk`` at 709.2 ps and the 1.5 GHz grade at 666.7 ps. The
figures below come from its whole sign-off runs 40, 42 and 43, the flat
checks on them and ``make handoff`` on the same layout (run record 21),
except where a paragraph names release 1.0's runs.

Release 2.1 mends two design bugs and is laid out once more with the same
ports, outline and views. Release 2.2 is laid out again with the same ports,
outline and function: the partition's M5 straps stand at 2.16 um, and each
AXI output register's load-or-hold multiplexer is kept apart in synthesis.
Release 2.3 keeps release 2.2's partition byte for byte and lays the top
out again with the same ports, outline and function, so that hold behind
the ``tready`` inputs also holds against the chip's mean clock arrival.
Both levels of release 2.3 are signed off at both grades (runs 67 and 69 of
the partition, runs 71 and 72 of the top, run records 24 and 25). The static
drop below is release 2.3's where a run gives it; the other tables still
give release 2.0's figures, which the README's table of 2.3 and the earlier
releases' tables supersede where they give one.

Hand-off views
--------------

``make handoff`` writes each level's views to ``build/LEVEL/handoff/`` and
checks them against each other (``scripts/check_handoff.py``, report in
``build/LEVEL/reports/handoff.rpt``).

==========================  ===========================  =================================
View                        ``hdrf_top``                 ``hdrf_quad``
==========================  ===========================  =================================
GDS                         ``hdrf_top.gds``, with the   ``hdrf_quad.gds``
                            four partitions merged
DEF                         ``hdrf_top.def``             ``hdrf_quad.def``
Netlist, routed, with scan  ``hdrf_top.v``,              ``hdrf_quad.v``, ``hdrf_quad.pg.v``
                            ``hdrf_top.pg.v``
SPEF                        ``hdrf_top_SS.spef``,        ``hdrf_quad_SS.spef``, ``_TT``,
                            ``_TT``, ``_FF``             ``_FF``
SDC                         ``hdrf_top.func.sdc``,       ``hdrf_quad.func.sdc``,
                            ``hdrf_top_1500.func.sdc``,  ``hdrf_quad_1500.func.sdc``,
                            ``hdrf_top.shift.sdc``       ``hdrf_quad.shift.sdc``
Scan description            ``hdrf_top_scan.txt``,       ``hdrf_quad_scan.txt``,
                            ``hdrf_top_scan_order.csv``  ``hdrf_quad_scan_order.csv``
Abstract                                                 ``hdrf_quad.lef``, ``hdrf_quad_SS.lib``,
                                                         ``_TT.lib``, ``_FF.lib``
Sensor port capture         ``port_capture.csv``,
                            ``port_capture.rpt``
==========================  ===========================  =================================

The ``.v`` netlists leave out the cells without signal pins (taps, fill and
decaps), which the ``.pg.v`` netlists keep with their supply pins.

The kit has one set of extraction rules, so the three SPEF files of a level
carry the same extraction and differ only in the comment under the header that
names their corner. Corner differences come from the Liberty views alone.

The ``_1500`` SDC files are the func constraints of the 1.5 GHz grade, which
differ from the base grade's only in the ``core_clk`` period and the bounds
derived from it. Shift mode is the same at both grades.

The SDC files stand alone. They are generated from the project's constraints
by ``scripts/handoff_sdc.py``, as their first line says, and must be changed
there. Where a budget counts from the mean clock arrival at the level's
registers, the SDC gives that arrival as a number, measured at SS on the
routed database by the hand-off session. An outside register launches at the
late mean and captures at the early one (the other way round for hold). On
the layout of runs 19 and 20, compared at SS with the project's own
constraints (not repeated since), the input
budgets time within 0.7 ps and the outputs 11 to 28 ps tighter, because no
common clock path is credited.

Each Liberty view of the partition is written in a session with only its own
corner loaded, from the constraints without driving cells, and carries no
derate. The FF view's clock-to-output is the fast one (median 201.8 ps,
against 251.3 ps at TT and 338.5 ps at SS, over 171 outputs, in the hand-off
check of the views that run 31 read). Checks on the
148 inputs that reach only the D pins of scan flops carry ``when :
"!scan_en"``, so the top's case analysis switches them off in shift mode.
The SRAM views are typical only, so every arc through an SRAM is an estimate
at SS and FF, and the views give no power.

Outline and floorplan
---------------------

Both outlines are frozen.

=============  =====================  ==========================================
Level          Outline (um)           Placement
=============  =====================  ==========================================
``hdrf_top``   696.816 x 317.520      core inset 2.16 um on every side
``hdrf_quad``  131.328 x 267.840      south edges at y = 6.480 um, on a 4.32 um
                                      band of rows above the core's south edge
=============  =====================  ==========================================

Until runs 19 and 20 the partitions stood on the core's south edge
(y = 2.160 um) and the north strip was 45.36 um high. The band moved them up,
and their x positions did not change.

============  ===========  ===========
Instance      x (um)       Orientation
============  ===========  ===========
``u_quad0``   2.256        R0
``u_quad1``   140.496      R0
``u_quad2``   425.016      MY
``u_quad3``   563.256      MY
============  ===========  ===========

A TSV field sits centered on the south edge, from x = 278.748 to 418.068 um
and from the edge up to y = 52.920 um. It is a keep-out for cells and for
wires on every layer. The estimator RAMs stand above it, and a 41.04 um strip
of the top's rows runs along the north edge. The block routes signals on M2 to
M7 (the partitions on M2 to M6) and uses M8 and M9 for power only.

Pins
~~~~

Every signal pin is on the die edge. Port N is the sensor port and AXI output
of partition N.

=======  ==========================================  =====  =================================
Edge     Pins                                        Layer  Position (um)
=======  ==========================================  =====  =================================
south    ``rx_data0``, ``rx_tag0``, ``rx_clk0``,     M5     x = 51.612 to 85.212,
         ``rx_rst_n0``                                      ``rx_clk0`` at 67.932
south    port 1                                      M5     x = 189.852 to 223.452,
                                                            ``rx_clk1`` at 206.172
south    port 2                                      M5     x = 473.388 to 506.988,
                                                            ``rx_clk2`` at 490.668
south    port 3                                      M5     x = 611.628 to 645.228,
                                                            ``rx_clk3`` at 628.908
north    ``axis0_*`` (tdata, tvalid, tlast, tuser,   M5     x = 51.612 to 67.692
         tready)
north    ``axis1_*``                                 M5     x = 189.852 to 205.932
north    ``axis2_*``                                 M5     x = 490.908 to 506.988
north    ``axis3_*``                                 M5     x = 629.148 to 645.228
west     ``core_clk`` (north end), ``core_rst_n``,   M4     y = 281.388 to 315.228,
         AHB-Lite, ``hclk``, ``irq``, ``scan_en``,          0.144 um pitch
         ``scan_in``, ``scan_out``, ``test_mode``
=======  ==========================================  =====  =================================

Each sensor pin runs as a straight stub into its partition's south pin
group, which is centered on the partition with ``rx_clk`` in its middle. Every
sensor input and every ``rx_clkN`` has one ``BUFx4_ASAP7_75t_L`` right beside
its pin, in the band of rows under the partitions. The west pins are spread
over the height of the north strip above the partitions (pin centres in the
table, from the DEF of runs 30 and 31). The exact place of each pin is in the
DEF.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9 straps
of its mesh, 1.96 um wide and running the full height, every 6.25 um for each
net: VDD at x = 10.12 + 6.25k um and VSS at x = 13.245 + 6.25k um. M8 straps of
the same width and pitch cross them. M7 straps (0.544 um) repeat every 10.8 um
over the top's logic and every 3.6 um over the partitions, where they carry the
supply down to the partitions' M6 pins, and the estimator RAMs take theirs
from M5 straps over them.

The IR figures assume one VDD and one VSS bump every 50 um each way, none
above the TSV keep-out, each a 16 um pad joined to every M9 strap of its net
under it (three). VDD bumps are centred at x = 35 + 50i um, y = 25 + 50j um,
and VSS bumps at x = 57 + 50i um, y = 50 + 50j um. The top's sign-off
configuration lists each strap under a pad at five points 4 um apart
(``scripts/power_sources.py``). The chip's bumps must feed the straps at least
this densely.

=========  ====================  ====================  ====================
Level      Share of limit        VDD drop              VSS drop
=========  ====================  ====================  ====================
partition  1.0% base, 0.8% 1500  0.361% (run 69),      0.328% (run 69),
                                 0.383% (run 67)       0.349% (run 67)
top        1.5% base, 1.7% 1500  1.35% (run 72),       1.18% (run 72),
                                 1.42% (run 71)        1.23% (run 71)
sum        2.5%                  1.71% (runs 69, 72),  1.50% (runs 69, 72),
                                 1.80% (runs 67, 71)   1.58% (runs 67, 71)
=========  ====================  ====================  ====================

The drop is static and rests on power from the typical SRAM views, so it is
an estimate. The partition's M5 straps stand at 2.16 um, so that every row
end next to a macro lies within 2.2 um of a strap that meets the rails; at
4.32 um a clock buffer at a row's end drew its current along the rails alone
(run record 23). The sum is that of the summed check of ``make
flat-checks`` and ``make flat-checks-1500`` on each grade's two runs, which adds the partition's drop per rail
to the top's. The sign-off draws each partition's current along the
partition's centre line, not over its area.

Clocks
------

All clocks are asynchronous to each other. Insertion is counted from the
block's clock pin to the registers' clock pins at SS with the 5% derate, late
edge. Integration balances ``core_clk`` and ``hclk`` to the mean insertion.

==============  ===========  ======  ======================  ====================  ========================
Clock           Period       Shift   Registers               Insertion at SS       Insertion at FF
==============  ===========  ======  ======================  ====================  ========================
``core_clk``    709.2 ps,    10 ns   106,063 in the block    mean 541.1 ps,        mean 350.3 ps,
                666.7 ps                                     max 572.0 ps          max 374.8 ps
``hclk``        4 ns         10 ns   495 in the top          mean 328.1 ps         not measured
``rx_clk0-3``   1.25 ns,     10 ns   68 capture flops        mean 267.5 ps,        mean 173.6 ps,
                both edges           a port                  max 273.1             max 178.5
==============  ===========  ======  ======================  ====================  ========================

The ``core_clk`` and ``rx_clk`` figures come from the flat clock check on
runs 40 and 43 (late edge, derated), where the ``core_clk`` skew is 46.3 ps
at SS and the capture flops' ``rx_clk`` skew 11.8 ps. The ``hclk`` figure is
the late mean of the hand-off session, over its 450 registers and 45 spare
flops. The
partitions' clock pins are hung so that their registers arrive with the
top's own 11,687 ``core_clk`` registers (542.7 ps at SS in the flat check);
on the sign-off's extraction the partitions' registers lie at 540.1 to
541.6 ps, so the chip's mean (541.1 ps) is 1.6 ps before the top's.

Port budgets count from these references:

============================  ==============  =======================  ==========================================
Ports                         Clock           Budget (func)            Counts from
============================  ==============  =======================  ==========================================
``rx_dataN``, ``rx_tagN``     ``rx_clkN``,    valid 180 ps either      the ``rx_clkN`` pin
                              both edges      side of each edge
AXI outputs                   ``core_clk``    300 ps output delay      mean ``core_clk`` arrival at the top's
                                                                       registers, 505.7 ps (early 470.5, late
                                                                       541.0)
``axisN_tready``              ``core_clk``    330 ps input delay       the same
AHB-Lite                      ``hclk``        1.8 ns each way          mean ``hclk`` arrival at the top's
                                                                       registers, 306.7 ps (early 285.2, late
                                                                       328.1)
``irq``                       ``hclk``        1.6 ns output delay      the same
Scan ports                    chain's clock   40% of the period        that clock's mean arrival, or the
                                                                       ``rx_clkN`` pin for chain 15N+14
Reset pins                    none            709.2 ps to the first    asynchronous, no hold check
                                              flop
============================  ==============  =======================  ==========================================

The arrivals in the table are the hand-off session's, at SS on the flow's
extraction of the 2.0 layout (means midway between the early and late
arrival); the hand-off SDC of both grades gives the same numbers. This
reference is the one for the ISP's 330 ps ``tready`` budget and the 300 ps
output budget: the mean of the top's own ``core_clk`` registers, 505.7 ps at
SS (late 541.0 ps). The top's sign-off times the ports from the same
registers' mean (late 542.7 ps on its extraction in the flat clock check).
The flat check takes the mean over every register of the chip, 1.6 ps
earlier (541.1 ps): flat func setup at SS is +13.4 ps at the 1.5 GHz grade
and +55.9 ps at the base grade, with hold at FF +8.9 ps (runs 40, 42 and
43). In shift mode every port has 2.5 ns each way from the same
references. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load
10 fF in every budget.

Sensor port
-----------

Each port carries one 34-bit word on each edge of its 800 MHz forwarded clock,
center-aligned: at the block's pins the data must be valid from 180 ps before
to 180 ps after every edge of ``rx_clkN``, the same for all 34 bits. The
block's constraints give this as an input delay of 180 ps (min) and 445 ps
(max) against the opposite edge. Inside, every bit passes the buffer beside
its pin, the partition's port buffer and a matched delay of five buffers to a
rising-edge and a falling-edge flop in the partition's capture row.

The four instances meet the window alike, the mirrored ones included, because
their stubs are identical and each capture row is centered on its partition.
The port capture report of the hand-off gives every bit of the four ports at
SS and FF. From the flat check on runs 30 and 31:

==========  ===========  ===========  ===========  ====================
Port        Instance     Setup (ps)   Hold (ps)    Spread of D-C (ps)
==========  ===========  ===========  ===========  ====================
0           ``u_quad0``  +90.7        +74.1        1.5 (limit 60)
1           ``u_quad1``  +90.7        +74.1        1.5
2           ``u_quad2``  +90.6        +74.3        1.4
3           ``u_quad3``  +90.6        +74.3        1.4
==========  ===========  ===========  ===========  ====================

The window is what the chip must deliver at the block's pins. Beyond it the
block keeps at least 90.6 ps of setup and 74.1 ps of hold on every bit (runs
30 and 31), and runs 19 and 20, before the matched delay, kept 12.9 ps and
122.6 ps.

Resets
------

All resets are active low and every clock must run while any of them is
asserted. Each reset input is brought into every domain that it clears through
a two-flop synchronizer, and in ``test_mode`` the synchronizers are bypassed.
The three may be asserted and released in any order, since each alone has the
effect below.

===============  ===================================  ==============================
Reset            Clears                               Minimum assertion
===============  ===================================  ==============================
``rx_rst_nN``    port N's capture row and FIFO,       64 ``rx_clk`` cycles (80 ns)
                 both sides of the FIFO
``core_rst_n``   all ``core_clk`` logic, both sides   200 ``core_clk`` cycles
                 of every FIFO and handshake          (141.8 ns)
``hresetn``      the register block and the ``hclk``  32 ``hclk`` cycles (128 ns)
                 side of every handshake
===============  ===================================  ==============================

``rx_rst_nN`` and ``core_rst_n`` are asynchronous. ``hresetn`` must be
released on an ``hclk`` edge, as AHB requires.

A port reset alone clears that port's FIFO and drop counters, and the other
ports and the core carry on. After its release the pixel die must send idle
words for at least 64 ``rx_clk`` cycles, and the port discards every word
until the next start of frame. A row in flight is padded and the frame counted
as broken.

A core reset alone clears every core unit, writes each estimator RAM to zero
(2,048 cycles) and loses the outputs in flight. An AXI beat already presented
is withdrawn with ``tvalid`` low, so a row can end without ``tlast``. The
register block keeps its values and sends the configuration again, which each
partition applies at its next start of frame, and ``STATUS.CORE_RESET`` is
set.

An AHB reset alone returns the register block to its defaults and sends them
to the core, which applies them at each partition's next start of frame. The
core is not reset.

Scan
----

The block has 68 chains on ``scan_in[67:0]`` and ``scan_out[67:0]``, 112,580
flops in all.

=============  ==================  =============  ===================================
Chains         Clock               Flops          Contents
=============  ==================  =============  ===================================
15N to 15N+13  ``core_clk``        1,675          partition N's chains 0 to 13
15N+14         ``rx_clkN``         1,672          partition N's chain 14: 1,638
                                                  rising-edge flops, then 34 falling
60 to 66       ``core_clk``        1,658-1,664    the top's own logic
67             ``hclk``            450            the top's register block
=============  ==================  =============  ===================================

Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs every clock at
100 MHz, with 2.5 ns of each period for the tester on every port. Every scan
flop shifts SI in and drives QN out, so a chain of odd length delivers its
input inverted. ``test_mode`` also bypasses the reset synchronizers, so the
reset pins act directly while it is 1. In func both pins are held at 0 and the
scan outputs are gated low by ``scan_en``. The scan table and the flop order
of every chain are in the hand-off's scan description, and the project's
scan shift simulation of the routed netlists checks each chain's length and
polarity. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no
constraints of its own yet. The six flops of the frame interrupt are on the
chains since release 2.0, and the spare flops are on none.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs, placed at the end of
placement by ``flow/common/spares.tcl`` on a square grid over the free rows,
clear of macros, partitions, halos and the TSV keep-out. Each group has a
tie cell of its own, to which every spare input is tied low, and every spare
output is open. The flops hang on their clock's tree like any register, with
a constant D, and stand on no scan chain. The repairs and the fill keep the
spares in place.

==========  ============  ==========  ==================================================
Level       Grid          Groups      Cells a group
==========  ============  ==========  ==================================================
partition   13.0 um       144         two ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AO22x1``
                                      (a 2:1 multiplexer with one inverter on its
                                      select), ``BUFx2``, ``DFFHQNx1`` on ``core_clk``,
                                      ``TIELOx1``
top         29.0 um       45          the same, with a second ``DFFHQNx1`` on ``hclk``
==========  ============  ==========  ==================================================

That is 1,152 cells in each partition (1.04% of its cells) and 405 at the
top's own level (0.91%), all LVT. Their names are
``spare_cCCrRR_KIND``, by grid column and row. The equivalence check leaves
idle spares out of its proof, and a spare that an ECO wires in is compared
like any other cell. The ECO stage of ``eco/`` places new cells and does not
use the spares yet.

Registers
---------

The AHB-Lite slave decodes a 4 KB window (``haddr[11:0]``) with one wait state
a transfer. The register map, the counters and the outcome of every access
that meets the core's own use of a resource are in the Chengdu-HDRF interface
document, sections Register map, Counters and Requests that meet.

Release 1.1
-----------

Release 1.1 changes the top alone, by ECO 1 on the routed database of
release 1.0: ``STATUS[2]`` (FRAME) and ``IRQ_EN[2]`` give ``irq`` once a
frame, as the interface document describes. No port, pin, outline or
partition changes, and 1.0's cells keep their places. Its views come from
``make handoff-eco1`` on commit 8d018ab (``build/eco1/handoff/``), which has
the same files as the 1.0 top's and the same partition views. Release 2.0
holds the same function in a new layout.
Timing at the ports is that of 1.0, since the patch reads 1.0 nets only
through an isolation buffer beside each driver (run record 19). The new
crossing from ``core_clk`` to ``hclk`` is covered by the existing bound
between the two clocks.

Open items
----------

=======================  ==================================================================
Item                     Figure
=======================  ==================================================================
Partition mutants at a   25 of 30 by the top's bench alone (bar 26), since mutant 9 shows
release                  only at the partition's own ports; 26 of 30 with both benches
=======================  ==================================================================
