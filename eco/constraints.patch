diff --git a/constraints/hdrf_top.func.sdc b/constraints/hdrf_top.func.sdc
index 703f0fb..7b487de 100644
--- a/constraints/hdrf_top.func.sdc
+++ b/constraints/hdrf_top.func.sdc
@@ -135,9 +135,10 @@ set_false_path -hold -from $reset_pins
 
 # Crossings between hclk and core_clk
 # Handshake requests, acknowledges and resets pass two-flop synchronizers, and
-# their data is held until the other side has seen the request. The bound keeps
-# that data settled within one core_clk period, and hold is not checked because
-# the two clocks have no phase relation.
+# their data is held until the other side has seen the request. The frame
+# toggle of STATUS.FRAME passes one too, and flips once a frame. The bound
+# keeps that data settled within one core_clk period, and hold is not checked
+# because the two clocks have no phase relation.
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
 set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
