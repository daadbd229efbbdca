Run 21: the sensor capture window and the top's sensor buffers
===============================================================

Run 21 is a series of flow runs (``make quad-grt``, then ``make gds``, at
eight threads) from commit 16a4689 with the edits below, and the flat
``port-capture``, ``clock-trees`` and ``flat-timing`` checks on the flow's own
files (``FLAT_FROM=flow``, one extraction standing in at both corners). They
moved the sensor capture window to its centre and gave the 140 sensor inputs a
buffer at the top.

Capture window
--------------

In runs 19 and 20 the capture row met setup by 12.9 ps at SS and hold by
122.6 ps at FF, with a spread of 47.6 ps. The routed partition showed why:
every sensor bit ran through eight to ten hold buffers before its port buffer.

::

   rx_data[30] -> capture_fall[30], SS:  hold13727 .. hold15947 (8 cells)  774.8 arrival, slack 7.5

The repair at the clock tree stage started from -87 ps of hold at
``capture_fall[27]``, and at global routing from -178 ps when it was asked for
90 ps more. A plain ``report_checks`` on the saved database, with the same two
corners loaded, gives +6 ps for the same flop before padding, with the fast
clock arrival (155 ps at FF). The repair evidently timed the input against the
slow corner's clock arrival at FF, so it padded the data by about 90 ps at FF
too many, which costs about twice as much at SS. A lead in the constraints
only moved the same error.

The sensor nets are now kept from the repairs, and each bit gets a fixed chain
behind its port buffer, the same on every bit. Without a chain the window is
far off centre the other way (about 300 ps of setup at SS, 15 ps of hold at
FF). The kit's delay cell was tried first:

================================  ==============  ====================================
Chain (global route, partition)   rx setup at SS  Note
================================  ==============  ====================================
repair's own padding, 90 ps lead  16.8 ps         10 to 11 buffers a bit
three ``HB4xp67_ASAP7_75t_R``     -28.3 ps        105 to 119 ps a cell at SS, 35 at FF
five ``BUFx4_ASAP7_75t_R``        108.1 ps        kept
================================  ==============  ====================================

Top buffers and the sensor band
-------------------------------

The top's ``port_buffers`` item had been a ``tool:`` row, because the sensor
stubs ran straight into the partitions, which stood on the core's edge. The
partitions now stand on a band of rows 4.32 um high, and each sensor input and
each ``rx_clk`` gets one ``BUFx4_ASAP7_75t_L`` in it, placed straight above its
pin and fixed (144 buffers). The channel blockages leave the band open, and
the north strip keeps 41.04 um. ``signoff run --only electrical`` on the top:

::

   PASS  electrical   13 of 13 items passed, 151 s
         note: nothing fails under the pending row hdrf_top:electrical:port_buffers

Results
-------

===============================  =============  ===================
Flat figure (ps)                 Run 19         Run 21 (flow files)
===============================  =============  ===================
capture setup at SS, worst       12.9           79.0
capture hold at FF, worst        122.6          94.0
data-to-clock spread, widest     47.6           2.3
rx_clk insertion to capture row  247.7          256.4
rx_clk skew at the capture row   8.8            9.9
core_clk insertion / skew        626.3 / 94.2   551.5 / 54.2
top registers / chip, mean       588.3 / 556.2  506.6 / 527.0
===============================  =============  ===================

The flow routed both levels clean: the partition at +9.8 ps setup and +9.9 ps
hold, the top at +9.6 and +10.0, design areas 25,131 and 161,938 um2. Run
19's flat figures come from its sign-off run's parasitics and run 21's from the
flow's own extraction, so the two columns are not strictly alike. In this
build the top's own registers sit 20 ps ahead of the chip's mean, where they
sat 32 ps behind it in run 19, and the flat check found two ``tready`` inputs
11.4 ps short of setup at SS (run 19's flat hold miss, reversed). That item
stays listed.

Run 22: the partitions' clock pins against the top's registers
===============================================================

Run 22 is a series of top builds (``make gds``, eight threads) from the layout
of run 21 with the RTL cleanup for equivalence (commits f4ef294 and 6f75701),
each judged by ``clock-trees`` and ``flat-timing`` on the flow's files. The top
used to hang every partition's ``core_clk`` pin so that it arrived with the
latest of them, which left the partitions' registers 20 to 30 ps away from
the top's own (later in run 21, earlier in run 19). The top's sign-off counts
the port budgets from the mean of its own registers and the flat check from
the mean of every register, so a gap between the two shows up as a flat miss
on the ``tready`` inputs.

Each partition pin is now hung, straight or through a buffer of its own, on
the tree net near it that brings it to the top's mean less the partition's own
mean latency. The partition writes that latency beside its LEF, from its SS
view session. The first attempt took the target on the placement's estimate
after the tree, which put the top's deep tree 54 ps later than it came out
routed and the pins only 16 ps later, so the partitions ended 37 ps late. Taking
the target 38 ps earlier on the estimate, and sizing the pins' buffers again on
the extracted wires of the routed top, brought three of them within 3 ps. The
partition's latency then had to be taken as the top times it (late, with the
5% derate and a 20 ps edge at the pin: 247.3 ps rather than 223.2 ps).

===========================  ========  =====================  =========  ======================
Build                        Top (ps)  Partitions, mean (ps)  Chip (ps)  Flat func at SS / FF
===========================  ========  =====================  =========  ======================
latest pin (run 21)          506.6     525.3 to 538.2         527.0      setup -11.4 (2 ends)
estimate's target            508.3     541.6 to 548.9         541.3      setup -17.1, hold -5.0
38 ps lead, routed sizing    508.0     518.8 to 541.2         531.0      setup +0.7, hold +5.8
latency as the top times it  510.5     507.4 to 514.3, 545.0  518.0      setup +7.9, hold +9.9
===========================  ========  =====================  =========  ======================

In the last row u_quad3 stayed 34 ps late, because no tree net within 150 um
of its pin arrived early enough.
A reach of 300 um was tried for it: u_quad2 then took a net two levels up the
tree, the extra load slowed the nets below it, and u_quad2 and u_quad3 ended
52 and 37 ps off, so the reach stays at 150 um. With every pin on its target
the partitions would sit within a few ps of the top's registers; u_quad3 is
the open part of this item.
