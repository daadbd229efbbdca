diff --git a/rtl/hdrf_ahb_regs.sv b/rtl/hdrf_ahb_regs.sv
index d2ecec6..dd8367d 100644
--- a/rtl/hdrf_ahb_regs.sv
+++ b/rtl/hdrf_ahb_regs.sv
@@ -22,6 +22,7 @@ module hdrf_ahb_regs
   output logic        hresp,
   output logic        irq,
 
+  input  logic        frame_toggle,
   input  logic        link_up,
   input  logic        core_running,
   output logic        snapshot_start,
@@ -98,10 +99,12 @@ module hdrf_ahb_regs
   logic        resend_pending;
   logic        snapshot_issued;
   logic        busy;
-  logic [1:0]  status;
-  logic [1:0]  status_set;
-  logic [1:0]  irq_en;
+  logic [2:0]  status;
+  logic [2:0]  status_set;
+  logic [2:0]  irq_en;
   logic        core_running_q;
+  logic        frame_toggle_hclk;
+  logic        frame_seen;
   logic [10:0] ram_word;
   logic [1:0]  ram_partition;
   logic [6:0]  ram_wdata_hi;
@@ -144,8 +147,8 @@ module hdrf_ahb_regs
       ADDR_FRAME:        read_value[5:0] = row_groups;
       ADDR_EST:          read_value = {13'd0, est_k, 3'd0, est_shift, 4'd0, est_base};
       ADDR_COMMIT:       read_value[0] = busy;
-      ADDR_STATUS:       read_value[1:0] = status;
-      ADDR_IRQ_EN:       read_value[1:0] = irq_en;
+      ADDR_STATUS:       read_value[2:0] = status;
+      ADDR_IRQ_EN:       read_value[2:0] = irq_en;
       ADDR_RAM_ADDR:     read_value = {14'd0, ram_partition, 5'd0, ram_word};
       ADDR_RAM_WDATA_HI: read_value[6:0] = ram_wdata_hi;
       ADDR_RAM_RDATA_HI: read_value[6:0] = ram_rdata_hi;
@@ -238,7 +241,7 @@ module hdrf_ahb_regs
       est_base <= 4'd4;
       est_shift <= 5'd12;
       est_k <= 3'd2;
-      irq_en <= 2'd0;
+      irq_en <= 3'd0;
       ram_word <= '0;
       ram_partition <= '0;
       ram_wdata_hi <= '0;
@@ -268,7 +271,7 @@ module hdrf_ahb_regs
           est_k <= hwdata[18:16];
         end
         ADDR_IRQ_EN: begin
-          irq_en <= hwdata[1:0];
+          irq_en <= hwdata[2:0];
         end
         ADDR_RAM_ADDR: begin
           ram_word <= hwdata[10:0];
@@ -328,9 +331,29 @@ module hdrf_ahb_regs
     end
   end
 
+  // First beat of a frame on port 0, as a toggle from core_clk. The
+  // synchronizer and the copy that it is compared with are held clear while
+  // the core is in reset, when the core clears its toggle too, so that the
+  // reset itself never looks like a frame.
+  hdrf_sync u_frame_sync (
+    .clk (hclk),
+    .rst (!core_running),
+    .d   (frame_toggle),
+    .q   (frame_toggle_hclk)
+  );
+
+  always_ff @(posedge hclk) begin
+    if (!core_running) begin
+      frame_seen <= 1'b0;
+    end else begin
+      frame_seen <= frame_toggle_hclk;
+    end
+  end
+
   // status and interrupt
   assign status_set[0] = core_running && !core_running_q;
   assign status_set[1] = snapshot_done && commit_pending;
+  assign status_set[2] = core_running && (frame_toggle_hclk != frame_seen);
 
   always_ff @(posedge hclk) begin
     core_running_q <= core_running;
@@ -342,7 +365,7 @@ module hdrf_ahb_regs
       irq <= 1'b0;
     end else begin
       if (phase == PHASE_DECIDE && write_q && addr_q == ADDR_STATUS) begin
-        status <= (status & ~hwdata[1:0]) | status_set;
+        status <= (status & ~hwdata[2:0]) | status_set;
       end else begin
         status <= status | status_set;
       end
diff --git a/rtl/hdrf_top.sv b/rtl/hdrf_top.sv
index fe0786c..6a3b178 100644
--- a/rtl/hdrf_top.sv
+++ b/rtl/hdrf_top.sv
@@ -69,6 +69,7 @@ module hdrf_top
   logic                        core_reset_n;
   logic                        core_rst;
   logic [PARTITIONS-1:0]       quad_reset_n;
+  logic                        frame_toggle;
 
   logic                        link_up;
   logic                        core_running;
@@ -163,6 +164,7 @@ module hdrf_top
     .hrdata         (hrdata),
     .hresp          (hresp),
     .irq            (irq),
+    .frame_toggle   (frame_toggle),
     .link_up        (link_up),
     .core_running   (core_running),
     .snapshot_start (snapshot_start),
@@ -340,6 +342,15 @@ module hdrf_top
     .access_rdata   (ram_rdata[3])
   );
 
+  // STATUS.FRAME: the first beat of each frame on port 0 flips the toggle
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      frame_toggle <= 1'b0;
+    end else if (axis0_tvalid && axis0_tready && axis0_tuser) begin
+      frame_toggle <= !frame_toggle;
+    end
+  end
+
   // output ports
   hdrf_axis_out u_axis0 (
     .core_clk    (core_clk),
