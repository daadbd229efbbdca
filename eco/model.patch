diff --git a/model/hdrf_model.sv b/model/hdrf_model.sv
index fb1e83c..3158b35 100644
--- a/model/hdrf_model.sv
+++ b/model/hdrf_model.sv
@@ -94,6 +94,19 @@ package hdrf_model;
   localparam logic [11:0] REG_RAM_RDATA_HI = 12'h04C;
   localparam logic [11:0] REG_COUNT = 12'h100;
 
+  // STATUS and IRQ_EN bits
+  localparam int STATUS_CORE_RESET = 0;
+  localparam int STATUS_COMMIT_DONE = 1;
+  localparam int STATUS_FRAME = 2;
+
+  // STATUS.FRAME is set at the third or fourth hclk edge after the beat on axis0 that
+  // carries tuser. A beat in the last three hclk cycles before core_rst_n falls may be
+  // lost.
+  localparam int FRAME_SET_FIRST = 3;
+  localparam int FRAME_SET_LAST = 4;
+  localparam int FRAME_LOSS_CYCLES = 3;
+  localparam int FRAME_BEATS_IN_FLIGHT = 4;
+
   localparam logic [31:0] ID_VALUE = 32'h4844_5246;
   localparam logic [31:0] INFO_VALUE = 32'h0000_0044;
 
@@ -152,7 +165,7 @@ package hdrf_model;
         return {26'd0, rows};
       end
       REG_EST: return data & 32'h0007_1f0f;
-      REG_IRQ_EN: return data & 32'h0000_0003;
+      REG_IRQ_EN: return data & 32'h0000_0007;
       REG_RAM_ADDR: return data & 32'h0003_07ff;
       REG_RAM_WDATA_HI: return data & 32'h0000_007f;
       default: return 32'd0;
@@ -1347,4 +1360,282 @@ package hdrf_model;
     endfunction
   endclass
 
+  // STATUS.FRAME, IRQ_EN and irq as the register block shows them at each hclk edge.
+  // Where the documents leave an edge open, the model keeps every state that the
+  // register block may be in, and irq and STATUS reads remove those that they rule out.
+  typedef struct packed {
+    logic [FRAME_BEATS_IN_FLIGHT-1:0] decided;
+    logic met;
+    logic irq_part;
+    logic earlier;
+    logic frame;
+  } frame_state_t;
+
+  typedef struct {
+    realtime taken;
+    int edges;
+    bit may_lose;
+  } frame_beat_t;
+
+  class frame_interrupt;
+    realtime hclk_period;
+    frame_state_t states[$];
+    frame_state_t kept[$];
+    frame_beat_t beats[$];
+    logic [2:0] enable;
+
+    // STATUS bits 0 and 1 are followed only as far as irq needs them: whether the bit
+    // may read 1, and whether a set may still come
+    bit may_be_set[2];
+    bit set_open[2];
+    bit other_part;
+
+    function new(realtime hclk_period);
+      frame_state_t start;
+      this.hclk_period = hclk_period;
+      start = '0;
+      states.push_back(start);
+      enable = 3'd0;
+      for (int b = 0; b < 2; b++) begin
+        may_be_set[b] = 0;
+        set_open[b] = 0;
+      end
+      other_part = 0;
+    endfunction
+
+    function void keep(frame_state_t state);
+      foreach (kept[i])
+        if (kept[i] == state)
+          return;
+      kept.push_back(state);
+    endfunction
+
+    // Beat with tuser taken on axis0. One taken while core_rst_n is already low may be
+    // lost too, since the core side is then being cleared.
+    function string take_beat(realtime now, bit core_in_reset);
+      frame_beat_t beat;
+      if (beats.size() >= FRAME_BEATS_IN_FLIGHT)
+        return $sformatf("more than %0d frame beats within %0d hclk edges", FRAME_BEATS_IN_FLIGHT, FRAME_SET_LAST);
+      beat.taken = now;
+      beat.edges = 0;
+      beat.may_lose = core_in_reset;
+      beats.push_back(beat);
+      return "";
+    endfunction
+
+    function void core_reset_fall(realtime now);
+      foreach (beats[i])
+        if (beats[i].taken >= now - FRAME_LOSS_CYCLES * hclk_period)
+          beats[i].may_lose = 1;
+    endfunction
+
+    function void core_released();
+      may_be_set[STATUS_CORE_RESET] = 1;
+      set_open[STATUS_CORE_RESET] = 1;
+    endfunction
+
+    function void commit_written();
+      may_be_set[STATUS_COMMIT_DONE] = 1;
+      set_open[STATUS_COMMIT_DONE] = 1;
+    endfunction
+
+    // COMMIT reads BUSY = 0, so COMMIT_DONE has been set for every commit written
+    function void commit_idle();
+      set_open[STATUS_COMMIT_DONE] = 0;
+    endfunction
+
+    // One rising edge of hclk. clear holds the bits of a STATUS write that acts at this
+    // edge, and enable_write an IRQ_EN write.
+    function void hclk_edge(realtime now, bit reset, logic [2:0] clear, bit enable_write, logic [2:0] enable_value);
+      frame_state_t choice[$];
+      bit choice_set[$];
+      frame_state_t state;
+      bit other_next;
+      int count;
+      kept.delete();
+      if (reset) begin
+        foreach (states[i]) begin
+          state = '0;
+          state.met = states[i].met;
+          state.earlier = states[i].frame;
+          keep(state);
+        end
+        states = kept;
+        beats.delete();
+        enable = 3'd0;
+        other_part = 0;
+        for (int b = 0; b < 2; b++)
+          may_be_set[b] = set_open[b];
+        return;
+      end
+      other_next = (enable[STATUS_CORE_RESET] && may_be_set[STATUS_CORE_RESET]) ||
+                   (enable[STATUS_COMMIT_DONE] && may_be_set[STATUS_COMMIT_DONE]);
+      foreach (beats[i])
+        if (beats[i].taken < now)
+          beats[i].edges++;
+
+      foreach (states[i]) begin
+        choice.delete();
+        choice_set.delete();
+        state = states[i];
+        state.irq_part = states[i].frame & enable[STATUS_FRAME];
+        state.earlier = states[i].frame;
+        choice.push_back(state);
+        choice_set.push_back(0);
+
+        // A beat sets FRAME at its first edge of the two, or else at its second, unless
+        // it may be lost
+        foreach (beats[b]) begin
+          count = choice.size();
+          for (int c = 0; c < count; c++) begin
+            if (choice[c].decided[b])
+              continue;
+            if (beats[b].edges == FRAME_SET_FIRST) begin
+              state = choice[c];
+              state.decided[b] = 1;
+              choice.push_back(state);
+              choice_set.push_back(1);
+            end else if (beats[b].edges >= FRAME_SET_LAST) begin
+              if (beats[b].may_lose) begin
+                state = choice[c];
+                state.decided[b] = 1;
+                choice.push_back(state);
+                choice_set.push_back(choice_set[c]);
+              end
+              choice[c].decided[b] = 1;
+              choice_set[c] = 1;
+            end
+          end
+        end
+
+        // A set wins over a W1C at the same edge
+        foreach (choice[c]) begin
+          state = choice[c];
+          if (clear[STATUS_FRAME]) begin
+            state.frame = choice_set[c];
+            if (choice_set[c])
+              state.met = 1;
+          end else begin
+            state.frame = state.earlier | choice_set[c];
+          end
+          keep(state);
+        end
+      end
+      states = kept;
+
+      // Beats past their last edge are decided in every state
+      while (beats.size() > 0) begin
+        if (beats[0].edges < FRAME_SET_LAST)
+          break;
+        void'(beats.pop_front());
+        kept.delete();
+        foreach (states[i]) begin
+          state = states[i];
+          state.decided = state.decided >> 1;
+          keep(state);
+        end
+        states = kept;
+      end
+
+      for (int b = 0; b < 2; b++)
+        if (clear[b] && !set_open[b])
+          may_be_set[b] = 0;
+      if (enable_write)
+        enable = enable_value;
+      other_part = other_next;
+    endfunction
+
+    // After a mismatch, any FRAME history, so that one fault is reported once
+    function void forget();
+      frame_state_t state;
+      kept.delete();
+      foreach (states[i])
+        for (int v = 0; v < 8; v++) begin
+          state = states[i];
+          {state.irq_part, state.earlier, state.frame} = 3'(v);
+          keep(state);
+        end
+      states = kept;
+    endfunction
+
+    function string values_text(bit irq);
+      bit seen[2];
+      bit value;
+      seen[0] = 0;
+      seen[1] = 0;
+      foreach (states[i]) begin
+        value = irq ? states[i].irq_part : states[i].earlier;
+        seen[value] = 1;
+      end
+      if (irq && other_part)
+        seen[1] = 1;
+      if (seen[0] && seen[1])
+        return "0 or 1";
+      return seen[1] ? "1" : "0";
+    endfunction
+
+    // irq in the cycle after the last edge
+    function string check_irq(logic value);
+      string text;
+      if (value !== 1'b0 && value !== 1'b1)
+        return $sformatf("irq is %b", value);
+      kept.delete();
+      foreach (states[i])
+        if (value == states[i].irq_part || (value && other_part))
+          keep(states[i]);
+      if (kept.size() > 0) begin
+        states = kept;
+        return "";
+      end
+      text = $sformatf("irq is %b, expected %s (IRQ_EN 0x%0h)", value, values_text(1), enable);
+      forget();
+      return text;
+    endfunction
+
+    // A STATUS read that ends at this edge returns STATUS as it stood in its wait state
+    function string check_status(logic [31:0] data);
+      string text;
+      if (data[STATUS_CORE_RESET] === 1'b1)
+        set_open[STATUS_CORE_RESET] = 0;
+      if (data[31:3] !== 29'd0)
+        return $sformatf("STATUS reads 0x%08h, bits 31:3 set", data);
+      if (data[STATUS_FRAME] !== 1'b0 && data[STATUS_FRAME] !== 1'b1)
+        return $sformatf("STATUS.FRAME reads %b", data[STATUS_FRAME]);
+      kept.delete();
+      foreach (states[i])
+        if (data[STATUS_FRAME] == states[i].earlier)
+          keep(states[i]);
+      if (kept.size() > 0) begin
+        states = kept;
+        return "";
+      end
+      text = $sformatf("STATUS.FRAME reads %b, expected %s", data[STATUS_FRAME], values_text(0));
+      forget();
+      return text;
+    endfunction
+
+    // Whether a W1C of FRAME met a set at one edge: 1 in every state, 0 in none, -1 not
+    // yet known
+    function int race_met();
+      int met;
+      met = 0;
+      foreach (states[i])
+        met += states[i].met;
+      if (met == 0)
+        return 0;
+      return (met == states.size()) ? 1 : -1;
+    endfunction
+
+    function void race_reset();
+      frame_state_t state;
+      kept.delete();
+      foreach (states[i]) begin
+        state = states[i];
+        state.met = 0;
+        keep(state);
+      end
+      states = kept;
+    endfunction
+  endclass
+
 endpackage
