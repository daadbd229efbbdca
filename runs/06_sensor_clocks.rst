Run 06: the top's sensor clocks
===============================

With the partition views taken from the routed partition, the top's global
routing stopped at the flow's gate on hold:

::

   worst hold slack   -90.8 ps (at least -5)
   rx_data0[1] -> u_quad0/rx_data[1]   hold, SS
     rx_clk0 (in)          36.3 fF  slew  94.5
     clkbuf_0_rx_clk0/Y    49.9 fF  slew 275.8   114.9 ps

The tree builder had put one buffer on each ``rx_clk`` at the top, away from
the straight stub to the partition's pin, while the data stubs stay bare.
The top's ``rx_clk`` nets now get no tree. At the clock tree stage the four
ports' hold went from -282 ps (P0 and P3) to between 47 and 137 ps.

The next run (07) showed the other half at placement:

::

   -181.5 ps  rx_data0[5] -> u_quad0/rx_data[5]   0 cells
              -193.7   clock network delay (ideal)

Behind an ideal clock the timer takes the view's own clock tree off the
partition's pin. These clocks get no tree at the top, so they are final from
placement on, and the flow now times them as propagated there.

==========================  =========  ==========  ==========
Top, sensor ports (ps)      Run 06     Run 07      Run 08
==========================  =========  ==========  ==========
Setup at placement          --         -181.5      36.1
Hold at global routing      -90.8      33.8        32.2
Setup at detailed routing   --         35.9        35.9
==========================  =========  ==========  ==========

The setup and hold of the sensor ports are the same for all four partitions
(35.9 ps and 137.4 ps at the routed top), as the specification asks. The
worst ``rx_clk0`` hold (19 to 23 ps) is ``scan_in[14]``, the chain input whose
west pin lies nearest to P0.
