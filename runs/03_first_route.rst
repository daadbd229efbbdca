Run 03: first clock tree and routing
====================================

The partition went through the clock tree, repair with both corners loaded,
global routing and detailed routing with no router violation and no antenna
violation. Inside the partition ``core_clk`` reached its flops between 261
and 330 ps, within the 330 ps budget, with 69 ps of spread, and ``rx_clk``
reached the capture row and FIFO between 254 and 269 ps (15.5 ps of skew).

The top stopped after global routing, since its hold slack was -90.8 ps and
the flow does not start detailed routing below -5 ps. The top's own
``core_clk`` flops sit behind the trunk at 542 to 626 ps, while the SRAM clock
pins and the partitions' pins are reached earlier. The clock-tree and
repair settings of both levels were changed next (``flow/common/cts.tcl`` and
each level's ``settings.tcl``). With them, in run 04, the top reached +7.6 ps
of hold and +23.6 ps of setup after global routing and routed with no router
violation.

Not checked yet: insertion and skew measured flat across both levels (the 650
and 120 ps targets), sign-off's own timing on extracted parasitics, DRC and
LVS of the streamed GDS, IR drop.
