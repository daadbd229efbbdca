Runs 15 and 16: the first whole sign-off runs
==============================================

Run 15 is ``signoff run signoff/hdrf_quad.toml -j 5 --record`` on a clean
checkout of commit 9bb4d9a, with the partition of run 14. It ended OPEN: 27
checks passed and only the mutant draw stayed open (16 of 30 caught, listed in
``signoff/pending``). The run before it, on run 13's layout, had failed the well
check of ``lvs``, which the fill of run 14 closed.

::

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: 46046 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN hdrf_quad (not signed off): 27 passed; open: mutants

=======================  ==========================
Partition (run 15)       Figure
=======================  ==========================
Setup, func, SS          +12.2 ps
Hold, func and shift, FF +9.6 ps
Setup, shift, SS         +2075 ps
core_clk latency, SS     242 ps, skew 80.5 ps
Port register skew       23.2 ps
Static IR drop           0.53% VDD, 0.59% VSS
Power (workload)         124.9 mW, estimate
Lines, branches          99.8%, 98.2%
Placed cells             114,026 (73.6% final)
=======================  ==========================

Run 16 is the top's whole run (``signoff/hdrf_top.toml -j 6 --record``) on a
clean checkout of commit 4af5410, with the top of that commit's flow. Setup,
hold, clocks, crossings, equivalence, bench, coverage, gate simulation, power
and routing passed (setup +12.2 ps, hold +9.5 ps, with the shift cut then in
place). Seven checks failed:

::

   FAIL  structure    fail unread_input: 8 unread inputs (hburst, hprot, htrans[0])
   FAIL  electrical   fail slew/func/SS: u_quad2_scan_out_6_buffer/Y 0.358 ns (at most 0.32)
                      fail port_buffers: 140 ports meet logic with no buffer or pad between
   FAIL  lvs          fail gds/cells: u_quad2 (hdrf_quad) is not at its place in the GDS
   FAIL  constrained  fail port_hold: 136 ports are timed against a clock for setup, with hold cut
   FAIL  ir           fail drop/VDD: 9.2824 % (at most 1.5)
                      error drop/VSS: power.sources: ['M9', 707.16, 50] lies on no wire of VSS
   FAIL  drc          2 of 63 items passed; fail gds/cells and 61 rules near 306, 268 um
   FAIL  levels       fail hdrf_quad: report.json says OPEN, but changed since: rtl/hdrf_axis_out.sv
   SIGNOFF FAIL hdrf_top (not signed off): 22 passed

The fixes, each in a commit of its own:

* The GDS merge had put the two mirrored partitions with their outlines on the
  far side of their DEF points. It now sets every hardened block from the
  DEF's components and fails where an outline misses its point.
* The partitions' scan outputs at the top get a BUFx12f in place of a BUFx4.
* The shift constraints no longer cut hold from the sensor inputs, which
  sign-off does not allow on a clocked port.
* Six VSS supply points of an earlier outline, beyond the die's east edge, are
  gone from the configuration.
* The unread AHB-Lite inputs are listed with their reasons.

A partial run on the rebuilt top (``--only`` the failed timing, layout and
power checks, on commit 8f0a241's flow) then passed ``lvs``, ``constrained``,
``sdc``, ``clocks`` and the slew items, and left:

::

   FAIL  electrical  fail port_buffers: 140 ports meet logic with no buffer or pad between
   FAIL  slack       fail hold/shift/FF: -0.039046 ns, rx_data0[2] to u_quad0/rx_data[2]; 136 of 24459 endpoints miss
   FAIL  ir          fail drop/VDD: 1.7859 % (at most 1.5), 12.5 mV at clkbuf_leaf_311_core_clk
                     fail drop/VSS: 1.5283 % (at most 1.5)

The shift-mode hold misses come from the partition's one timing view, which
keeps the func capture arcs of the sensor pins although their flops take SI
in shift mode. Flat timing of both levels in shift mode, with the partition's
own netlist and parasitics, meets hold (+9.6 ps at FF). The port buffer item
is a limit of the check at a hardened block's pin (``tool:`` row). The top's
drop misses its 1.5% share, while the sums with the partition (2.32% VDD,
2.12% VSS) stay under the 2.5% of the specification. All three stand in ``signoff/pending``.
The whole run was not repeated on the rebuilt top in this pass, so its DRC
stands open as well; the rules that failed in run 16 lie where the misplaced
partitions overlapped other cells.

The project's flat checks on run 15's partition and the rebuilt top passed
flat timing in both modes, the capture report of every sensor bit (setup
+12.9 ps, hold +122.6 ps, spread 47.6 ps), the rx_clk trees (247.7 ps, 8.8 ps),
SLVT share (5.3%), the channels (6.9 um) and the summed drop, and missed the
flat core_clk skew by 1.8 ps:

::

   PASS core_clk insertion at SS   618.2 ps over 105137 registers (at most 650)
   FAIL core_clk skew at SS        121.8 ps (at most 120)
