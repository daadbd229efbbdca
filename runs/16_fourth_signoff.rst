The fourth whole sign-off
=========================

Runs 25 and 26 are the whole ``signoff run`` of each level (``-j 7`` and
``-j 10``, with ``--record``) from a detached checkout with its own build,
made by ``make gds NUM_THREADS=8``. Run 25 judged the partition at commit
3773ad2. The top's run 26 is at commit ac74c99, after the trunk (record 14),
the new grid (record 15) and two fixes below. The partition's DEF and GDS
were rebuilt at ac74c99 and hash the same as in run 25.

Run 25, the partition::

   SIGNOFF OPEN hdrf_quad (not signed off): 27 passed; open: mutants
   figures: setup_slack_ns=0.034669 hold_slack_ns=0.009721 power_mw=126.5

Its mutant draw caught 22 of 30, with the bench of that commit. The commit
race added since then catches one more (23 of 30 in a draw of its own).

The top's first try on the trunk stopped at once: the written netlist had a
cell and a net both named ``core_clk_fold_3``, which the netlist reader
refused. The trunk's cells now end in ``_buffer``. The second try failed
``electrical``::

   fail slew/func/SS: 1 pins over; worst scan_out_gate_66_port_buffer/Y 0.3608 ns (at most 0.32)

A chain of the top's own now ended in ``u_axis3``, 555 um from its port on the
west edge, and its BUFx4 port buffer is kept from the repairs. The top's chain
ends now take the BUFx12f of the partitions' scan outputs. That layout left
-6.4 ps of hold at global routing on three estimator scan paths, under the
flow's -5 ps gate. The routed stage repairs hold again on the extracted wires,
so the top's gate is now -10 ps, and the routed top read +8.8 ps of hold and
-0.8 ps of setup on the flow's own extraction.

Run 26, the top::

   PASS  ir           2 of 2 items passed, 1408 s
           pass drop/VDD: 1.3426 % (at most 1.5), 9.4 mV at u_quad1 (206.16, 140.704)
           pass drop/VSS: 1.1711 % (at most 1.5), 8.2 mV at u_quad3 (628.92, 140.32)
   PASS  mutants      2 of 2 items passed, 2561 s
   PASS  drc          3 of 3 items passed, 3320 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN hdrf_top (not signed off): 28 passed; open: levels

===========================  ===================  ===================
Figure                       Runs 23 and 24       Runs 25 and 26
===========================  ===================  ===================
partition setup / hold (ps)  +27.6 / +9.5         +34.7 / +9.7
top setup / hold (ps)        +12.9 / +9.8         +2.8 / +8.5
top IR drop VDD / VSS        4.76% / 6.14%        1.34% / 1.17%
top mutants                  25 of 30             27 of 30
top verdict                  FAIL (ir, mutants)   OPEN (levels)
===========================  ===================  ===================

The top's setup fell from +12.9 to +2.8 ps. The worst paths were not read in
this record. After the run, the floorplan check, the scan shift and reset
simulations and the equivalence of the routed top passed on the same build.
Not run: the flat checks, the summed IR drop, the hand-off views and the
release runs.
