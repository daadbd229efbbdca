Run 05: clock tree and routing of the partition
===============================================

The first tree met the partition's budgets but not the SRAMs' lead. We take
the SRAM clock pins off the net while the tree is built, and first hung each
SRAM on the net above its nearest leaf buffer. The tree's levels lie about 40
ps apart, so that gave 0.6 to 24 ps. The flow now tries each SRAM on the tree
nets near it, straight and through a buffer of its own in eight sizes, twice
over, and keeps what leads the flops at its pins by closest to 30 ps.

=======================  =================  =================
Partition, SS            First tree         Run 05
=======================  =================  =================
SRAM leads               0.6 to 24.2 ps     24.7 to 31.4 ps
core_clk insertion       256 to 323 ps      248 to 317 ps
rx_clk insertion         253 to 267 ps      253 to 267 ps
Setup / hold after cts   11.5 / 5.4 ps      12.5 / 6.0 ps
=======================  =================  =================

Global routing ended without overflow at 7.7 ps of setup and 6.9 ps of hold,
and detailed routing cleared its 8,369 first violations in six passes.
The first routed timing was wrong, because the layout tool hands extracted
wires to the timer only through SPEF:

::

   WARNING STA-9772 The design is placed, but its wires have no parasitics
   clkbuf_3_9_0_core_clk/Y   Wire capacitance: 0.000 (extracted)   24.243 (global routes)
   -58.7 ps  rx_data[28] -> capture_fall[28]    10 hold buffers
   -43.5 ps  hold, cfg_rows[7] -> u_config.in_rows[7]

With the extracted wires read in, the partition routed with room at both
corners. The sensor inputs carry about ten hold buffers each, the delay that
keeps D beside C at the capture flops.

=======================  ===============  ===============
Partition, route         Without wires    With wires
=======================  ===============  ===============
Setup                    -58.7 ps         10.3 ps
Hold                     -43.5 ps         2.5 ps
Router violations        0                0
=======================  ===============  ===============
