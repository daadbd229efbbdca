Run 13 and 14: the port budgets' reference register
=====================================================

Run 13 rebuilt both levels from a clean build folder. The partition routed
clean, but the top stopped after global routing with hold at -10.0 ps on 22
ends and setup at +3.5 ps, all of them on the AXI ``tready`` inputs:

::

   hold  -10.0 ps  axis2_tready -> u_axis2.u_fifo.count[3]     FF
   setup  +3.5 ps  axis0_tready -> u_axis0.u_fifo.read_ptr[1]  SS, 2 hold buffers on it

Each input delay counts from a reference register, the one whose clock
arrival lies nearest the mean at every corner. The stage read its constraints
before it estimated any wire, so the reference was picked on delays without
wires: ``u_estimator1.frame_q[0]``, which on the routed wires arrives 17 ps
after the mean at SS and 43 ps before it at FF. Against that register the FIFO
flops looked 67 ps late at FF and 67 ps early at SS, so hold repair put
buffers on the ``tready`` paths that setup could not afford. Measured against
the mean itself, the 304 registers on the AXI port paths lay within -14 to +17
ps at SS and -9 to +13 ps at FF, inside sign-off's 30 ps.

Reading the constraints again on the same database, after the global-route
estimate, gave +1.4 ps hold and -21.8 ps setup: the hold buffers were now
surplus. The clock tree, global routing and detailed routing stages now read
the constraints only once their wires are estimated or extracted.

====================  =========  =========
Top (ps)              Run 13     Run 14
====================  =========  =========
Setup after grt       3.5        21.2
Hold after grt        -10.0      2.3
Setup after route     --         20.5
Hold after route      --         10.0
Router violations     --         0
====================  =========  =========

The partition gave +4.4 ps setup and +9.8 ps hold after routing in run 14,
against +8.7 and +9.9 in run 13.

Run 14 also fills every free site after routing with filler and decap cells of
each threshold flavour. The first whole sign-off run of the partition, on run
13's layout, had failed the well check of ``lvs``:

::

   FAIL  lvs  6 of 7 items passed
     fail wells: 11484 n-wells reach no tap (fill every row)
