Run 01: gated scan outputs and fifteen chains a partition
=========================================================

Run 00 was the flow as we found it: nine chains a partition, three ``core_clk``
chains at the top, and every chain ending straight on its ``scan_out`` port.
Its worst paths were scan paths that no mission ever takes. The partition's
rx chain ended on a falling-edge capture flop beside the south pins and drove
``scan_out[8]`` on the north edge, and at the top the partitions' ``scan_out``
pins ran across the die to the west edge. The top's own chains were also too
long.

::

   -115.5 ps  rx chain's last flop (fall) -> scan_out[8]          partition
   -503.5 ps  u_quad3/scan_out[8] -> scan_out[35]                  top
   FAIL chain scan_in[36] to scan_out[36]  3845 flops on core_clk  top

We moved to the plan of the specification's Test section: fourteen
``core_clk`` chains and one ``rx_clk`` chain a partition, seven ``core_clk``
chains and one ``hclk`` chain at the top, on bits 60 to 67. The stitch now puts
an AND2 with ``scan_en`` between each chain's last flop and its ``scan_out``
port, so with ``scan_en`` held at 0 in ``func`` the port is constant. The
partitions' gated pins pass straight to the top's ports.

The reset inputs had a ``set_max_delay`` but no input delay, so their
synchronizers' first stages were unconstrained endpoints. Each now also has a
zero input delay against every clock that it resets, with
``set_false_path -hold``, and the bound stays as it was.

In run 01 the partition placed with every endpoint timed. Its worst path moved
into merge lane 1 (see run 04). The top stopped on the partitions'
``scan_out`` pins (see run 02).

=========  ===========  ===========  =============
Level      WNS run 00   WNS run 01   Longest chain
=========  ===========  ===========  =============
partition  -115.5 ps    -69.3 ps     1,674 flops
top        -503.5 ps    stopped      1,648 flops
=========  ===========  ===========  =============
