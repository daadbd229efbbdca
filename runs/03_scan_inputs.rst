Run 03: scan inputs at the top
==============================

In run 02 the top's worst paths ran from its west-edge ``scan_in`` pins to the
partitions' chain heads, against the 40% ``core_clk`` budget:

::

   -317.1 ps  scan_in[45] -> u_quad3/scan_in[0]   10 buffers, 420 ps of wire
   -282.7 ps  scan_in[32] -> u_quad2/scan_in[2]
    -88.2 ps  rx_clk3 group, scan_in[59] -> u_quad3/scan_in[14]

The input delay (283.7 ps) and the route to P3 (420 ps) alone exceed the
period, so no placement meets it. With ``scan_en`` at 0 every scan flop takes
D, but the kit's scan flop keeps one SI setup check that does not depend on
SE, so the timer still times these paths. The top's ``func`` constraints now
leave setup from the scan inputs unchecked, with that reason. Hold stays
checked, and ``shift`` times the same paths at 10 ns.

The placer had spent its effort on these paths. Once they were gone the
estimator paths that had read -82 ps placed with room:

=======================================================  ========  ========
Top, placement (ps)                                      Run 02    Run 03
=======================================================  ========  ========
scan_in[45] -> u_quad3/scan_in[0]                        -317.1    excepted
u_estimator2.word[*] -> u_estimator2.difference_3[*]     -82.2     79.8
WNS                                                      -317.1    63.2
TNS                                                      -9970.1   0
=======================================================  ========  ========
