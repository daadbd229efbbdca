Run 01: first placement of both levels
======================================

Both levels were synthesized from the full RTL and placed on the designed
floorplan, with scan flops swapped and chains stitched by location.

The partition's worst path was the rx chain's last flop, a falling-edge
capture flop beside the south pins, driving ``scan_out[8]`` on the north edge.
In ``func`` that path has half an ``rx_clk`` period less a 40% output budget.
At the top the worst paths were the partitions' ``scan_out`` pins running
across the die to the west edge. The worst ``core_clk`` path of the partition
was -8.9 ps.

::

   -115.5  rx chain last flop (fall) -> scan_out[8]
   -503.5  u_quad3/scan_out[8] -> scan_out[35]

The chains were also too long: 8 core chains of about 3,380 flops against a
limit of 2,000. The fix was to gate every scan output with ``scan_en`` at the
stitch, so that with ``scan_en`` held at 0 in ``func`` no mission path reaches
a scan port, and to give each partition 14 ``core_clk`` chains and one
``rx_clk`` chain (68 scan ports at the top).

==========  ==========  ==========
Level       WNS before  WNS after
==========  ==========  ==========
hdrf_quad   -115.5 ps   +28.6 ps
hdrf_top    -503.5 ps   +51.8 ps
==========  ==========  ==========
