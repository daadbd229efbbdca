diff --git a/tb/hdrf_tb.sv b/tb/hdrf_tb.sv
index 252f4cc..3a0cf77 100644
--- a/tb/hdrf_tb.sv
+++ b/tb/hdrf_tb.sv
@@ -6,6 +6,7 @@ module hdrf_tb;
 
   localparam int PORTS = 4;
   localparam logic [2:0] SIZE_WORD = 3'd2;
+  localparam realtime HCLK_PERIOD = 4.0;
 
   // Event generator modes
   localparam int EVENTS_NONE = 0;
@@ -139,6 +140,7 @@ module hdrf_tb;
   bit hold_frames = 0;
   bit stop_traffic = 0;
   int frames_started[PORTS];
+  int frame_sent[PORTS];
 
   function automatic void fail(string text);
     errors++;
@@ -170,7 +172,7 @@ module hdrf_tb;
     end
   end
 
-  initial forever #2 hclk = ~hclk;
+  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
 
   // Processes started with fork ... join_none count themselves here
   int jobs = 0;
@@ -284,6 +286,11 @@ module hdrf_tb;
   bit held[PORTS];
   logic [66:0] held_beat[PORTS];
 
+  // Rows checked with the gain that the frame interrupt handler commits
+  int handler_frame = -1;
+  logic [31:0] handler_gain;
+  int handler_rows[PORTS];
+
   always @(posedge core_clk)
     if (core_reset_active)
       core_reset_age++;
@@ -400,10 +407,13 @@ module hdrf_tb;
     beat_index[p]++;
     if (beat_index[p] == ROW_BEATS) begin
       if (!row_loose[p] && row != null) begin
-        if (row.cut)
+        if (row.cut) begin
           check_cut_row(p, row);
-        else if (!row.loose)
+        end else if (!row.loose) begin
           rows_exact[p]++;
+          if (row.frame == handler_frame && row.cfg.gain == int'(handler_gain[11:0]))
+            handler_rows[p]++;
+        end
       end
       if (row_failed[p] > 1)
         $display("  port %0d: %0d beats of that row differ, the last at beat %0d", p, row_failed[p], row_last_bad[p]);
@@ -528,6 +538,83 @@ module hdrf_tb;
     hresetn_seen = hresetn;
   end
 
+  // STATUS.FRAME and irq. The model takes port 0's frame beats, the resets, and the
+  // writes to STATUS and IRQ_EN as the bus carries them, and judges irq in every cycle
+  // and bit 2 of every STATUS read.
+  frame_interrupt frame_irq = new(HCLK_PERIOD);
+  int frame_beats = 0;
+  bit bus_phase = 0;
+  logic [11:0] bus_address;
+  bit bus_write;
+  bit bus_word;
+  int bus_edges;
+
+  function automatic void check_text(string text);
+    if (text != "")
+      fail(text);
+  endfunction
+
+  always @(posedge core_clk)
+    if (tvalid[0] === 1'b1 && tready[0] && tuser[0] === 1'b1 && hresetn === 1'b1) begin
+      check_text(frame_irq.take_beat($realtime, core_rst_n !== 1'b1));
+      frame_beats++;
+    end
+
+  always @(negedge core_rst_n)
+    frame_irq.core_reset_fall($realtime);
+
+  always @(posedge core_rst_n)
+    frame_irq.core_released();
+
+  always @(posedge hclk) begin
+    logic [2:0] clear;
+    bit enable_write;
+    logic [2:0] enable_value;
+    clear = 3'd0;
+    enable_write = 0;
+    enable_value = 3'd0;
+    if (monitor_on)
+      check_text(frame_irq.check_irq(irq));
+    if (hresetn !== 1'b1) begin
+      bus_phase = 0;
+      frame_irq.hclk_edge($realtime, 1'b1, clear, enable_write, enable_value);
+    end else begin
+      // Data phase: a write acts at the edge that ends its wait state
+      if (bus_phase) begin
+        bus_edges++;
+        if (bus_edges == 1 && bus_write && bus_word) begin
+          if (bus_address == REG_STATUS)
+            clear = hwdata[2:0];
+          if (bus_address == REG_IRQ_EN) begin
+            enable_write = 1;
+            enable_value = hwdata[2:0];
+          end
+        end
+        if (hreadyout === 1'b1) begin
+          if (!bus_write && bus_word && hresp === 1'b0) begin
+            if (bus_address == REG_STATUS)
+              check_text(frame_irq.check_status(hrdata));
+            if (bus_address == REG_COMMIT && hrdata[0] === 1'b0)
+              frame_irq.commit_idle();
+          end
+          bus_phase = 0;
+        end
+      end
+
+      // Address phase
+      if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
+        bus_phase = 1;
+        bus_address = haddr;
+        bus_write = hwrite;
+        bus_word = (hsize == SIZE_WORD);
+        bus_edges = 0;
+        if (hwrite && bus_word && haddr == REG_COMMIT)
+          frame_irq.commit_written();
+      end
+      frame_irq.hclk_edge($realtime, 1'b0, clear, enable_write, enable_value);
+    end
+  end
+
   // AHB-Lite master
   semaphore ahb_lock = new(1);
   int ahb_wait_limit = 4000;
@@ -891,6 +978,7 @@ module hdrf_tb;
     while (hold_frames)
       @(posedge core_clk);
     frames_started[p]++;
+    frame_sent[p] = number & 16'hffff;
     send(p, TAG_CONTROL, {OP_FRAME, 12'd0, 16'(number)});
   endtask
 
@@ -2143,6 +2231,8 @@ module hdrf_tb;
       fail("STATUS.CORE_RESET not set after start-up");
     reg_write(REG_STATUS, 32'd3);
     reg_expect(REG_STATUS, 32'd0, "STATUS after W1C");
+    reg_write(REG_IRQ_EN, 32'd4);
+    reg_expect(REG_IRQ_EN, 32'd4, "IRQ_EN with FRAME enabled");
 
     // Valid words that the reset must zero
     for (int q = 0; q < PORTS; q++)
@@ -2173,6 +2263,9 @@ module hdrf_tb;
     #3000;
     for (int p = 0; p < PORTS; p++)
       skip_short[p][0] = 1;
+
+    // FRAME is cleared before each reset, so that irq shows a set that the reset makes
+    reg_write(REG_STATUS, 32'd4);
     fork
       core_reset_pulse(1);
       begin
@@ -2204,6 +2297,7 @@ module hdrf_tb;
     // cycles later. Three core accesses since the last reset leave the acknowledge toggle
     // high, so a core side that clears it early would answer with the last result
     // (EVENT_ACCEPT) instead of FRAMES_BROKEN as it was before or after the reset.
+    reg_write(REG_STATUS, 32'd4);
     read_counter(0, FRAMES, value);
     read_counter(1, EVENT_ACCEPT, last_result);
     broken_high = model[0].count_hi[FRAMES_BROKEN];
@@ -2300,7 +2394,7 @@ module hdrf_tb;
     r = random_regs();
     r.motion = 32'd0;
     configure(r);
-    reg_write(REG_IRQ_EN, 32'd3);
+    reg_write(REG_IRQ_EN, 32'd7);
     commit(0, 1);
     ram_clear(TILES);
     for (int p = 0; p < PORTS; p++) begin
@@ -2433,6 +2527,108 @@ module hdrf_tb;
     wait_jobs();
   endtask
 
+  // Frame interrupt: two-row frames with the same numbers on every port, port 0 first
+  // and port 3 most of a row time behind, so that its frame n may start after the
+  // handler's commit has landed
+  localparam int IRQ_FRAMES = 5;
+  localparam int IRQ_WAIT = 2000;
+  int irq_skew[PORTS] = '{0, 150, 400, 1200};
+  int races_met = 0;
+
+  task automatic frame_irq_port(int p, int first_number);
+    send_idle(p, irq_skew[p]);
+    for (int f = 0; f < IRQ_FRAMES; f++)
+      send_frame(p, (first_number + f) & 16'hffff, 2);
+  endtask
+
+  task automatic wait_irq(string what, output bit risen);
+    int guard;
+    guard = 0;
+    while (irq !== 1'b1 && guard < IRQ_WAIT) begin
+      @(posedge hclk);
+      guard++;
+    end
+    risen = (irq === 1'b1);
+    if (!risen)
+      fail($sformatf("irq never rises %s", what));
+  endtask
+
+  task automatic wait_frame_beat();
+    int seen;
+    seen = frame_beats;
+    wait (frame_beats != seen);
+  endtask
+
+  // W1C of FRAME that acts at the given edge after the beat just taken. The transfer
+  // drives its address after its first hclk edge, and the write acts two edges later.
+  task automatic clear_frame_at(int edge_number);
+    hclk_cycles(edge_number - FRAME_SET_FIRST);
+    reg_write(REG_STATUS, 32'd4);
+  endtask
+
+  // Without an irq the later steps would wait for beats that have passed, so the
+  // sequence stops at the first irq that does not come
+  task automatic frame_irq_sequence();
+    logic [31:0] value;
+    int number;
+    int guard;
+    bit risen;
+
+    // Set by a frame's first beat, cleared by W1C
+    wait_irq("with STATUS.FRAME enabled", risen);
+    if (!risen)
+      return;
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_FRAME] !== 1'b1)
+      fail("STATUS.FRAME not set with irq high");
+    reg_write(REG_STATUS, 32'd4);
+    @(posedge hclk);
+    if (irq !== 1'b0)
+      fail("irq stays high after STATUS.FRAME is cleared");
+
+    // W1C at the set's first and second possible edge: one of them meets it
+    for (int k = FRAME_SET_FIRST; k <= FRAME_SET_LAST; k++) begin
+      frame_irq.race_reset();
+      wait_frame_beat();
+      clear_frame_at(k);
+      hclk_cycles(4);
+      reg_read(REG_STATUS, value);
+      if (frame_irq.race_met() == 1) begin
+        races_met++;
+        if (value[STATUS_FRAME] !== 1'b1 || irq !== 1'b1)
+          fail($sformatf("W1C at edge %0d cleared the FRAME set at that edge", k));
+      end
+      reg_write(REG_STATUS, 32'd4);
+    end
+
+    // Handler: a new gain from frame n + 1 on, on every port
+    wait_frame_beat();
+    number = frame_sent[0];
+    wait_irq("for the handler", risen);
+    if (!risen)
+      return;
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_FRAME] !== 1'b1)
+      fail("STATUS.FRAME not set when the handler runs");
+    reg_write(REG_STATUS, 32'd4);
+    reg_write(REG_GAIN, shadow.gain ^ 32'h0000_0555);
+    reg_write(REG_COMMIT, {15'd0, 1'b0, 16'(number + 1)});
+    guard = 0;
+    do begin
+      reg_read(REG_COMMIT, value);
+      guard++;
+    end while (value[0] && guard < 400);
+    if (value[0])
+      fail("COMMIT stays busy in the frame interrupt handler");
+    for (int p = 0; p < PORTS; p++)
+      if (frame_sent[p] == ((number + 1) & 16'hffff))
+        fail($sformatf("port %0d: frame %0d started before the handler's commit landed", p, number + 1));
+    foreach (model[p])
+      model[p].snapshot(to_config(shadow), number + 1, 0);
+    handler_gain = shadow.gain;
+    handler_frame = (number + 1) & 16'hffff;
+  endtask
+
   task automatic test_commit();
     regs_t r;
     regs_t variant;
@@ -2485,6 +2681,27 @@ module hdrf_tb;
     wait_drain();
     check_all_counters();
 
+    // Frame interrupt, with the W1C races and the handler
+    reg_write(REG_STATUS, 32'd7);
+    reg_write(REG_IRQ_EN, 32'd4);
+    reg_expect(REG_IRQ_EN, 32'd4, "IRQ_EN with FRAME enabled");
+    fork
+      frame_irq_port(0, 3000);
+      frame_irq_port(1, 3000);
+      frame_irq_port(2, 3000);
+      frame_irq_port(3, 3000);
+      frame_irq_sequence();
+    join
+    wait_drain();
+    check_all_counters();
+    $display("frame interrupt: %0d of %0d W1C races met the set, handler committed for frame %0d", races_met,
+             FRAME_SET_LAST - FRAME_SET_FIRST + 1, handler_frame);
+    if (races_met == 0)
+      fail("no W1C of STATUS.FRAME met its set");
+    for (int q = 0; q < PORTS; q++)
+      if (handler_rows[q] == 0)
+        fail($sformatf("port %0d: no row of frame %0d checked with the handler's gain", q, handler_frame));
+
     // Commits racing a start of frame, on rows of 16 words. Every port first takes the
     // configuration registers, so that the first snapshot of each trial holds its values.
     for (int p = 0; p < PORTS; p++) begin
