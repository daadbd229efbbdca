// Self-checking testbench of hdrf_top
`timescale 1ns/1ps

module hdrf_tb;
  import hdrf_model::*;

  localparam int PORTS = 4;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam realtime HCLK_PERIOD = 4.0;

  // Event generator modes
  localparam int EVENTS_NONE = 0;
  localparam int EVENTS_NOISE = 1;
  localparam int EVENTS_BAND = 2;

  // Output pacing
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SWEEP = 3;

  string counter_name[COUNTERS] = '{"FIFO_EVENT_DROP", "FIFO_PIXEL_DROP", "FIFO_CTRL_DROP", "QUEUE_DROP",
                                    "EVENT_ACCEPT", "EVENT_APPLY", "EVENT_DISCARD", "ROWS_OUT", "ROWS_PADDED",
                                    "ALIGN_MISS", "FRAMES_BROKEN", "FRAMES", "BAND_RESET"};

  // Clocks and resets
  real core_period;
  logic core_clk = 0;
  logic hclk = 0;
  logic [PORTS-1:0] rx_clk = '0;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic [PORTS-1:0] rx_rst_n = '0;

  // AHB-Lite
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 0;
  logic [2:0] hsize = SIZE_WORD;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq;

  assign hready = hreadyout;

  // Sensor ports and outputs
  logic [31:0] rx_data[PORTS];
  logic [1:0] rx_tag[PORTS];
  wire [63:0] tdata[PORTS];
  wire [PORTS-1:0] tvalid;
  wire [PORTS-1:0] tlast;
  wire [PORTS-1:0] tuser;
  logic [PORTS-1:0] tready = '1;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [67:0] scan_in = '0;
  wire [67:0] scan_out;

  hdrf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .rx_tag0(rx_tag[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .rx_tag1(rx_tag[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .rx_tag2(rx_tag[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .rx_tag3(rx_tag[3]),
    .axis0_tdata(tdata[0]),
    .axis0_tvalid(tvalid[0]),
    .axis0_tlast(tlast[0]),
    .axis0_tuser(tuser[0]),
    .axis0_tready(tready[0]),
    .axis1_tdata(tdata[1]),
    .axis1_tvalid(tvalid[1]),
    .axis1_tlast(tlast[1]),
    .axis1_tuser(tuser[1]),
    .axis1_tready(tready[1]),
    .axis2_tdata(tdata[2]),
    .axis2_tvalid(tvalid[2]),
    .axis2_tlast(tlast[2]),
    .axis2_tuser(tuser[2]),
    .axis2_tready(tready[2]),
    .axis3_tdata(tdata[3]),
    .axis3_tvalid(tvalid[3]),
    .axis3_tlast(tlast[3]),
    .axis3_tuser(tuser[3]),
    .axis3_tready(tready[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  int seed;
  int errors = 0;
  realtime deadline = 400us;

  estimator_ram ram[PORTS];
  quadrant_model model[PORTS];

  regs_t shadow;
  logic [31:0] irq_en_shadow;
  logic [31:0] ram_addr_shadow;
  logic [31:0] ram_high_shadow;

  bit hold_frames = 0;
  bit stop_traffic = 0;
  int frames_started[PORTS];
  int frame_sent[PORTS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    int total_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7092;
    total_ps = int'(core_period * 1000.0);
    high_ps = total_ps / 2;
    forever begin
      #(real'(high_ps) / 1000.0) core_clk = 1;
      #(real'(total_ps - high_ps) / 1000.0) core_clk = 0;
    end
  end

  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // Processes started with fork ... join_none count themselves here
  int jobs = 0;

  task automatic wait_jobs();
    while (jobs > 0)
      @(posedge core_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
      end
    end
  end

  // Sensor side: each word changes a quarter period after an rx_clk edge, so that it is
  // stable 180 ps either side of the edge that takes it. A word marked early waits behind
  // an idle word until a rising edge takes it, so that it opens a FIFO entry.
  logic [34:0] tx[PORTS][$];
  int rx_cycle[PORTS];
  int tready_mode[PORTS];
  int tready_percent[PORTS];
  int quiet_cycles[PORTS];

  // Stall sweep: tready low for sweep_hold cycles from each beat position sweep_next,
  // which moves on by sweep_step beats after every stall, and by 12 more after every
  // second one
  int sweep_next[PORTS];
  int sweep_step[PORTS];
  int sweep_count[PORTS];
  int sweep_hold[PORTS];
  int sweep_left[PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    initial begin
      rx_tag[p] = TAG_IDLE;
      rx_data[p] = '0;
      #(0.11 + 0.31 * p);
      forever #0.625 rx_clk[p] = ~rx_clk[p];
    end

    always @(rx_clk[p]) begin
      logic [34:0] word;
      #0.312;
      if (tx[p].size() > 0 && !(tx[p][0][34] && rx_clk[p])) begin
        word = tx[p].pop_front();
        {rx_tag[p], rx_data[p]} = word[33:0];
      end else begin
        rx_tag[p] = TAG_IDLE;
        rx_data[p] = '0;
      end
    end

    always @(posedge rx_clk[p])
      rx_cycle[p]++;

    always @(negedge core_clk) begin
      case (tready_mode[p])
        READY_RANDOM: tready[p] = ($urandom_range(99, 0) < tready_percent[p]);
        READY_LOW: tready[p] = 1'b0;
        READY_SWEEP: begin
          tready[p] = (sweep_left[p] == 0);
          if (sweep_left[p] > 0)
            sweep_left[p]--;
        end
        default: tready[p] = 1'b1;
      endcase
    end

    always @(posedge core_clk)
      watch_output(p);

    // The model follows the padding by the output's own tready record
    always @(posedge core_clk) begin
      if (model[p] != null)
        model[p].output_cycle(tready[p], tready[p]);
      quiet_cycles[p] = (tvalid[p] === 1'b1) ? 0 : quiet_cycles[p] + 1;
    end
  end

  // Output checker
  bit monitor_on = 0;
  bit core_reset_active = 0;
  int core_reset_age = 0;
  bit free_rows[PORTS];
  expected_row current[PORTS];
  int beat_index[PORTS];
  bit row_loose[PORTS];
  int row_failed[PORTS];
  int row_last_bad[PORTS];
  bit row_miss_flag[PORTS];
  int row_first_pad[PORTS];
  logic [63:0] cut_beats[PORTS][ROW_BEATS];
  int rows_seen[PORTS];
  int rows_exact[PORTS];
  int miss_seen[PORTS];
  int padded_seen[PORTS];
  int tuser_seen[PORTS];
  bit held[PORTS];
  logic [66:0] held_beat[PORTS];

  // Rows checked with the gain that the frame interrupt handler commits
  int handler_frame = -1;
  logic [31:0] handler_gain;
  int handler_rows[PORTS];

  always @(posedge core_clk)
    if (core_reset_active)
      core_reset_age++;

  function automatic void reset_monitor(int p);
    current[p] = null;
    beat_index[p] = 0;
    held[p] = 0;
    rows_seen[p] = 0;
    rows_exact[p] = 0;
    miss_seen[p] = 0;
    padded_seen[p] = 0;
    tuser_seen[p] = 0;
  endfunction

  function automatic void watch_output(int p);
    logic [66:0] beat;
    if (!monitor_on)
      return;
    beat = {tlast[p], tuser[p], tvalid[p], tdata[p]};
    if (core_reset_active) begin
      held[p] = 0;
      if (core_reset_age > 8) begin
        if (tvalid[p] !== 1'b0)
          fail($sformatf("port %0d: tvalid not low during core reset", p));
        return;
      end
    end
    if (held[p] && beat !== held_beat[p])
      fail($sformatf("port %0d: beat changed before it was taken", p));
    held[p] = (tvalid[p] === 1'b1) && !tready[p];
    held_beat[p] = beat;
    if (tvalid[p] === 1'b1 && tready[p])
      take_beat(p, tdata[p], tlast[p], tuser[p]);
    else if (tvalid[p] !== 1'b0 && tvalid[p] !== 1'b1)
      fail($sformatf("port %0d: tvalid is %b", p, tvalid[p]));
  endfunction

  function automatic void take_beat(int p, logic [63:0] data, logic last, logic user);
    expected_row row;
    string text;
    int beat;
    bit exact;
    beat = beat_index[p];
    if (tready_mode[p] == READY_SWEEP && beat == sweep_next[p]) begin
      sweep_left[p] = sweep_hold[p];
      sweep_next[p] = (sweep_next[p] + sweep_step[p] + 12 * (sweep_count[p] % 2)) % ROW_BEATS;
      sweep_count[p]++;
    end
    if (beat == 0) begin
      row_failed[p] = 0;
      row_loose[p] = free_rows[p];
      row_miss_flag[p] = data[61];
      row_first_pad[p] = -1;
      if (!free_rows[p]) begin
        if (model[p].expected.size() > 0)
          if (model[p].expected[0].marker && user === 1'b1 &&
              !(model[p].expected[0].marker_rows == 0 && model[p].expected[0].marker_first_tuser))
            void'(model[p].expected.pop_front());
        model[p].match_row(data);
        if (model[p].expected.size() == 0) begin
          fail($sformatf("port %0d: a row starts where none is expected", p));
          row_loose[p] = 1;
        end else begin
          row = model[p].expected[0];
          if (row.marker) begin
            row.marker_rows++;
            row_loose[p] = 1;
          end else begin
            void'(model[p].expected.pop_front());
            row_loose[p] = row.loose;
            if (user !== row.tuser_due())
              fail($sformatf("port %0d: row y %0d tuser %b, expected %0b", p, row.y, user, row.tuser_due()));
          end
          current[p] = row;
        end
      end
    end else if (user !== 1'b0) begin
      fail($sformatf("port %0d: tuser on beat %0d", p, beat));
    end
    row = current[p];
    if (user === 1'b1)
      tuser_seen[p]++;
    if (last !== (beat == ROW_BEATS - 1))
      fail($sformatf("port %0d: tlast %b on beat %0d", p, last, beat));

    // Flags that every row must keep
    if (data[63:62] != 2'b00)
      fail($sformatf("port %0d: bits 63:62 set on beat %0d", p, beat));
    if (data[61] != row_miss_flag[p])
      fail($sformatf("port %0d: long-only flag changes within a row at beat %0d", p, beat));
    if (row_first_pad[p] >= 0 && !data[60])
      fail($sformatf("port %0d: padding flag drops at beat %0d", p, beat));
    if (data[60] && row_first_pad[p] < 0)
      row_first_pad[p] = beat;
    if (row_first_pad[p] >= 0 && row_first_pad[p] < beat && data[59:0] != 0)
      fail($sformatf("port %0d: padded beat %0d holds pixels", p, beat));

    // The simulator evaluates both sides of && here, so the null test stands alone
    cut_beats[p][beat] = data;
    exact = 0;
    if (!row_loose[p] && row != null)
      exact = !row.loose && !row.cut;
    if (exact) begin
      text = row.check_beat(beat, data, row.done ? row.words : ROW_WORDS);
      if (text != "") begin
        if (!row_failed[p])
          fail($sformatf("port %0d frame %0d: %s", p, row.frame, text));
        row_failed[p]++;
        row_last_bad[p] = beat;
      end
    end

    beat_index[p]++;
    if (beat_index[p] == ROW_BEATS) begin
      if (!row_loose[p] && row != null) begin
        if (row.cut) begin
          check_cut_row(p, row);
        end else if (!row.loose) begin
          rows_exact[p]++;
          if (row.frame == handler_frame && row.cfg.gain == int'(handler_gain[11:0]))
            handler_rows[p]++;
        end
      end
      if (row_failed[p] > 1)
        $display("  port %0d: %0d beats of that row differ, the last at beat %0d", p, row_failed[p], row_last_bad[p]);
      rows_seen[p]++;
      if (row_miss_flag[p])
        miss_seen[p]++;
      if (row_first_pad[p] >= 0)
        padded_seen[p]++;
      beat_index[p] = 0;
      current[p] = null;
    end
  endfunction

  // A row cut by rx_rst_n keeps some prefix of its words, then padding
  function automatic void check_cut_row(int p, expected_row row);
    int first_pad;
    int pad_beat;
    bit matched;
    string text;
    string first_text;
    first_text = "";
    first_pad = ROW_BEATS;
    for (int b = ROW_BEATS - 1; b >= 0; b--)
      if (cut_beats[p][b][60])
        first_pad = b;
    matched = 0;
    for (int kept = 0; kept <= row.cut_most && !matched; kept++) begin
      pad_beat = ROW_BEATS;
      for (int b = 0; b < ROW_BEATS; b++)
        if ((3 * b + 2) / 2 >= kept) begin
          pad_beat = b;
          break;
        end
      if (pad_beat != first_pad)
        continue;
      matched = 1;
      for (int b = 0; b < ROW_BEATS && matched; b++) begin
        text = row.check_beat(b, cut_beats[p][b], kept);
        if (text != "") begin
          matched = 0;
          if (first_text == "")
            first_text = $sformatf("; keeping %0d words, %s", kept, text);
        end
      end
    end
    if (!matched)
      fail($sformatf("port %0d: cut row y %0d is no prefix of the %0d words sent, padded from beat %0d%s",
                     p, row.y, row.cut_most, first_pad, first_text));
  endfunction

  // Every output in every cycle, against the rules for cycles without a valid and
  // for a domain in reset. A core reset takes four edges through the synchronizer
  // and the output registers, so those edges are left out.
  localparam int RESET_REACH = 5;

  output_rule data_rule[PORTS];
  output_rule last_rule[PORTS];
  output_rule user_rule[PORTS];
  output_rule valid_rule[PORTS];
  output_rule read_data_rule = new("hrdata", IDLE_HOLD, IDLE_ZERO);
  output_rule irq_rule = new("irq", IDLE_FREE, IDLE_ZERO);
  output_rule scan_rule = new("scan_out", IDLE_ZERO, IDLE_ZERO);
  int core_low_edges = 0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      data_rule[p] = new($sformatf("axis%0d_tdata", p), IDLE_HOLD, IDLE_HOLD);
      last_rule[p] = new($sformatf("axis%0d_tlast", p), IDLE_HOLD, IDLE_ZERO);
      user_rule[p] = new($sformatf("axis%0d_tuser", p), IDLE_HOLD, IDLE_ZERO);
      valid_rule[p] = new($sformatf("axis%0d_tvalid", p), IDLE_FREE, IDLE_ZERO);
    end

  function automatic void keep_rule(output_rule rule, logic [63:0] value, bit valid, bit reset, bit skip);
    string text;
    if (skip) begin
      rule.skip(value);
      return;
    end
    text = rule.check(value, valid, reset);
    if (text != "")
      fail(text);
  endfunction

  always @(posedge core_clk) begin
    bit reset;
    bit skip;
    reset = core_low_edges >= RESET_REACH;
    skip = !monitor_on || (core_low_edges > 0 && !reset);
    for (int p = 0; p < PORTS; p++) begin
      keep_rule(valid_rule[p], 64'(tvalid[p]), 1'b1, reset, skip);
      keep_rule(data_rule[p], tdata[p], tvalid[p] === 1'b1, reset, skip);
      keep_rule(last_rule[p], 64'(tlast[p]), tvalid[p] === 1'b1, reset, skip);
      keep_rule(user_rule[p], 64'(tuser[p]), tvalid[p] === 1'b1, reset, skip);
    end
    keep_rule(scan_rule, 64'(scan_out), 1'b0, reset, !monitor_on);
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
  end

  // hrdata changes only with the hreadyout that ends a transfer, and hresp is high
  // only for the two cycles of an ERROR response
  bit hresetn_seen = 0;
  bit hreadyout_seen = 1;
  bit hresp_seen = 0;
  bit hresp_first = 0;

  always @(posedge hclk) begin
    bit reset;
    reset = !hresetn_seen;
    if (monitor_on) begin
      keep_rule(read_data_rule, 64'(hrdata), hreadyout === 1'b1 && !hreadyout_seen, reset, 1'b0);
      keep_rule(irq_rule, 64'(irq), 1'b1, reset, 1'b0);
      if (reset && hresp !== 1'b0)
        fail("hresp high in reset");
      else if (!reset && hresp === 1'b1 && hreadyout === 1'b1 && !(hresp_seen && hresp_first))
        fail("hresp high with hreadyout outside an ERROR response");
      else if (hresp !== 1'b0 && hresp !== 1'b1)
        fail($sformatf("hresp is %b", hresp));
    end
    hresp_first = hresp === 1'b1 && hreadyout === 1'b0;
    hresp_seen = hresp === 1'b1;
    hreadyout_seen = hreadyout === 1'b1;
    hresetn_seen = hresetn;
  end

  // STATUS.FRAME and irq. The model takes port 0's frame beats, the resets, and the
  // writes to STATUS and IRQ_EN as the bus carries them, and judges irq in every cycle
  // and bit 2 of every STATUS read.
  frame_interrupt frame_irq = new(HCLK_PERIOD);
  int frame_beats = 0;
  bit bus_phase = 0;
  logic [11:0] bus_address;
  bit bus_write;
  bit bus_word;
  int bus_edges;

  function automatic void check_text(string text);
    if (text != "")
      fail(text);
  endfunction

  always @(posedge core_clk)
    if (tvalid[0] === 1'b1 && tready[0] && tuser[0] === 1'b1 && hresetn === 1'b1) begin
      check_text(frame_irq.take_beat($realtime, core_rst_n !== 1'b1));
      frame_beats++;
    end

  always @(negedge core_rst_n)
    frame_irq.core_reset_fall($realtime);

  always @(posedge core_rst_n)
    frame_irq.core_released();

  always @(posedge hclk) begin
    logic [2:0] clear;
    bit enable_write;
    logic [2:0] enable_value;
    clear = 3'd0;
    enable_write = 0;
    enable_value = 3'd0;
    if (monitor_on)
      check_text(frame_irq.check_irq(irq));
    if (hresetn !== 1'b1) begin
      bus_phase = 0;
      frame_irq.hclk_edge($realtime, 1'b1, clear, enable_write, enable_value);
    end else begin
      // Data phase: a write acts at the edge that ends its wait state
      if (bus_phase) begin
        bus_edges++;
        if (bus_edges == 1 && bus_write && bus_word) begin
          if (bus_address == REG_STATUS)
            clear = hwdata[2:0];
          if (bus_address == REG_IRQ_EN) begin
            enable_write = 1;
            enable_value = hwdata[2:0];
          end
        end
        if (hreadyout === 1'b1) begin
          if (!bus_write && bus_word && hresp === 1'b0) begin
            if (bus_address == REG_STATUS)
              check_text(frame_irq.check_status(hrdata));
            if (bus_address == REG_COMMIT && hrdata[0] === 1'b0)
              frame_irq.commit_idle();
          end
          bus_phase = 0;
        end
      end

      // Address phase
      if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
        bus_phase = 1;
        bus_address = haddr;
        bus_write = hwrite;
        bus_word = (hsize == SIZE_WORD);
        bus_edges = 0;
        if (hwrite && bus_word && haddr == REG_COMMIT)
          frame_irq.commit_written();
      end
      frame_irq.hclk_edge($realtime, 1'b0, clear, enable_write, enable_value);
    end
  end

  // AHB-Lite master
  semaphore ahb_lock = new(1);
  int ahb_wait_limit = 4000;
  realtime ahb_done_at;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error_response,
                              output bit two_cycles, output int waits);
    int guard;
    ahb_lock.get();
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (hreadyout !== 1'b1 && guard < ahb_wait_limit);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = SIZE_WORD;
    hwdata = write ? wdata : 32'd0;
    guard = 0;
    two_cycles = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1)
        break;
      if (hresp === 1'b1)
        two_cycles = 1;
      guard++;
      if (guard > ahb_wait_limit) begin
        fail($sformatf("AHB %s of 0x%03h never completes", write ? "write" : "read", address));
        break;
      end
    end
    rdata = hrdata;
    error_response = (hresp === 1'b1);
    waits = guard;
    ahb_done_at = $realtime;
    #1;
    ahb_lock.put();
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_GAIN: shadow.gain = stored_value(address, data);
      REG_KNEE: shadow.knee = stored_value(address, data);
      REG_MOTION: shadow.motion = stored_value(address, data);
      REG_EVENT: shadow.event_cfg = stored_value(address, data);
      REG_FRAME: shadow.frame = stored_value(address, data);
      REG_EST: shadow.est = stored_value(address, data);
      REG_IRQ_EN: irq_en_shadow = stored_value(address, data);
      REG_RAM_ADDR: ram_addr_shadow = stored_value(address, data);
      REG_RAM_WDATA_HI: ram_high_shadow = stored_value(address, data);
      default: ;
    endcase
  endfunction

  // Accesses that may wait for the core or for an earlier commit
  function automatic bit may_wait(bit write, logic [11:0] address);
    return address >= REG_COUNT || address == REG_RAM_DATA || (write && address == REG_COMMIT);
  endfunction

  function automatic void check_waits(bit write, logic [11:0] address, int waits);
    if (waits < 1 || (waits > 1 && !may_wait(write, address)))
      fail($sformatf("AHB %s of 0x%03h took %0d wait states, expected one", write ? "write" : "read", address,
                     waits));
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error_response;
    bit two_cycles;
    int waits;
    ahb_transfer(1, address, data, SIZE_WORD, unused, error_response, two_cycles, waits);
    if (error_response)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
    else
      check_waits(1, address, waits);
    if (!error_response && unused !== 32'd0)
      fail($sformatf("write to 0x%03h returns hrdata 0x%08h", address, unused));
    shadow_write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error_response;
    bit two_cycles;
    int waits;
    ahb_transfer(0, address, 32'd0, SIZE_WORD, data, error_response, two_cycles, waits);
    if (error_response)
      fail($sformatf("read of 0x%03h got ERROR", address));
    else
      check_waits(0, address, waits);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error_response;
    bit two_cycles;
    int waits;
    ahb_transfer(write, address, 32'h5a5a_a5a5, size, data, error_response, two_cycles, waits);
    if (!error_response)
      fail($sformatf("%s at 0x%03h: no ERROR response", what, address));
    else if (!two_cycles)
      fail($sformatf("%s at 0x%03h: ERROR response is not two cycles", what, address));
  endtask

  // A transfer to another slave, with hsel low, which this one must ignore
  task automatic foreign_transfer(bit write, logic [11:0] address, logic [31:0] data);
    ahb_lock.get();
    @(posedge hclk);
    #1;
    hsel = 0;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = SIZE_WORD;
    @(posedge hclk);
    #1;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    for (int i = 0; i < 4; i++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1)
        fail($sformatf("hreadyout low after a transfer to 0x%03h of another slave", address));
    end
    ahb_lock.put();
  endtask

  task automatic read_counter(int partition, int index, output logic [31:0] value);
    reg_read(count_address(partition, index), value);
  endtask

  // Configuration
  task automatic configure(regs_t r);
    reg_write(REG_GAIN, r.gain);
    reg_write(REG_KNEE, r.knee);
    reg_write(REG_MOTION, r.motion);
    reg_write(REG_EVENT, r.event_cfg);
    reg_write(REG_FRAME, r.frame);
    reg_write(REG_EST, r.est);
  endtask

  // Starts of frame are held back around a snapshot, so that every port takes it between
  // two known frames
  task automatic commit(int number, bit now);
    logic [31:0] value;
    int guard;
    hold_frames = 1;
    core_cycles(48);
    reg_write(REG_COMMIT, {15'd0, now, 16'(number)});
    guard = 0;
    do begin
      reg_read(REG_COMMIT, value);
      guard++;
    end while (value[0] && guard < 400);
    if (value[0])
      fail("COMMIT stays busy");
    core_cycles(48);
    foreach (model[p])
      model[p].snapshot(to_config(shadow), number, now);
    hold_frames = 0;
  endtask

  // Two commits back to back. The second write waits for the first acknowledge, and its
  // frame number replaces the first before any start of frame.
  task automatic commit_pair(regs_t r, int first_number, int second_number);
    logic [31:0] value;
    int guard;
    hold_frames = 1;
    core_cycles(48);
    configure(r);
    reg_write(REG_COMMIT, {15'd0, 1'b0, 16'(first_number)});
    reg_write(REG_COMMIT, {15'd0, 1'b0, 16'(second_number)});
    guard = 0;
    do begin
      reg_read(REG_COMMIT, value);
      guard++;
    end while (value[0] && guard < 400);
    if (value[0])
      fail("COMMIT stays busy after two commits");
    core_cycles(48);
    foreach (model[p])
      model[p].snapshot(to_config(shadow), second_number, 0);
    hold_frames = 0;
  endtask

  task automatic ram_write(int partition, int address, logic [38:0] value);
    reg_write(REG_RAM_ADDR, {14'd0, 2'(partition), 5'd0, 11'(address)});
    if (value[38:32] != ram_high_shadow[6:0])
      reg_write(REG_RAM_WDATA_HI, {25'd0, value[38:32]});
    reg_write(REG_RAM_DATA, value[31:0]);
    ram[partition].write(address, value);
  endtask

  task automatic ram_read(int partition, int address, output logic [38:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_RAM_ADDR, {14'd0, 2'(partition), 5'd0, 11'(address)});
    reg_read(REG_RAM_DATA, low);
    reg_read(REG_RAM_RDATA_HI, high);
    if (high[31:7] != 0)
      fail($sformatf("RAM_RDATA_HI reads 0x%08h", high));
    value = {high[6:0], low};
  endtask

  task automatic ram_clear(int words);
    for (int q = 0; q < PORTS; q++)
      for (int w = 0; w < words; w++)
        ram_write(q, w, 39'd0);
  endtask

  task automatic ram_compare(int partition, int address);
    logic [38:0] value;
    ram_read(partition, address, value);
    if (ram[partition].known[address] && value !== ram[partition].word[address])
      fail($sformatf("estimator RAM %0d word %0d: 0x%010h, expected 0x%010h", partition, address, value,
                     ram[partition].word[address]));
  endtask

  // Counters against the model and the rows seen
  logic [31:0] last_count[PORTS][COUNTERS];

  task automatic check_counters(int q);
    logic [31:0] value[COUNTERS];
    for (int i = 0; i < COUNTERS; i++)
      read_counter(q, i, value[i]);
    for (int i = 0; i < COUNTERS; i++) begin
      last_count[q][i] = value[i];
      if (longint'(value[i]) < model[q].count_lo[i] || longint'(value[i]) > model[q].count_hi[i]) begin
        if (model[q].counter_exact(i))
          fail($sformatf("port %0d %s is %0d, expected %0d", q, counter_name[i], value[i], model[q].count_lo[i]));
        else
          fail($sformatf("port %0d %s is %0d, expected %0d to %0d", q, counter_name[i], value[i],
                         model[q].count_lo[i], model[q].count_hi[i]));
      end
    end
    if (value[EVENT_ACCEPT] != value[EVENT_APPLY] + value[EVENT_DISCARD] + value[QUEUE_DROP])
      fail($sformatf("port %0d: EVENT_ACCEPT %0d is not APPLY %0d + DISCARD %0d + QUEUE_DROP %0d", q,
                     value[EVENT_ACCEPT], value[EVENT_APPLY], value[EVENT_DISCARD], value[QUEUE_DROP]));
    if (value[ROWS_OUT] != rows_seen[q])
      fail($sformatf("port %0d: ROWS_OUT %0d, rows seen %0d", q, value[ROWS_OUT], rows_seen[q]));
    if (value[ALIGN_MISS] != miss_seen[q])
      fail($sformatf("port %0d: ALIGN_MISS %0d, long-only rows seen %0d", q, value[ALIGN_MISS], miss_seen[q]));
    if (value[ROWS_PADDED] < padded_seen[q])
      fail($sformatf("port %0d: ROWS_PADDED %0d, padded rows seen %0d", q, value[ROWS_PADDED], padded_seen[q]));
    $display("port %0d: %0d rows out, %0d checked beat by beat, %0d events accepted", q, rows_seen[q], rows_exact[q],
             value[EVENT_ACCEPT]);
  endtask

  task automatic check_all_counters();
    for (int q = 0; q < PORTS; q++)
      check_counters(q);
  endtask

  // Rows still to come. A row that may have been skipped is waited for until the
  // output has been idle for a while.
  function automatic bit rows_pending(int p);
    if (beat_index[p] != 0 || model[p].rows_due())
      return 1;
    return model[p].rows_open() && quiet_cycles[p] < 600;
  endfunction

  // Every expected row has left, and nothing more comes
  task automatic wait_drain();
    bit busy;
    int guard;
    guard = 0;
    do begin
      core_cycles(64);
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (tx[p].size() > 0 || rows_pending(p))
          busy = 1;
      guard++;
    end while (busy && guard < 2000);
    core_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      if (quiet_cycles[p] >= 600)
        model[p].settle_unseen();
      foreach (model[p].expected[i])
        if (!model[p].expected[i].marker)
          fail($sformatf("port %0d: row y %0d never came out", p, model[p].expected[i].y));
      if (beat_index[p] != 0)
        fail($sformatf("port %0d: row stops after %0d beats", p, beat_index[p]));
    end
  endtask

  // The port's output has been idle for a while, so that a backlog after tready low is gone
  task automatic wait_port_quiet(int p);
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 300 && guard < 40000) begin
      @(posedge core_clk);
      quiet = (tvalid[p] === 1'b1) ? 0 : quiet + 1;
      guard++;
    end
    if (quiet < 300)
      fail($sformatf("port %0d: output never goes quiet", p));
  endtask

  // Stream generation
  typedef struct {
    int y;
    bit is_long;
    int index;
    logic [33:0] word;
  } insert_t;

  insert_t inserts[PORTS][$];
  int event_mode[PORTS];
  int events_per_row[PORTS];
  int noise_percent[PORTS];
  int hot_offset[PORTS];
  int row_clock[PORTS];
  int row_time_now[PORTS];
  int long_history[PORTS][$];
  int unsafe_rows[PORTS][$];
  int tile_amplitude[PORTS][TILES];
  int stagger_of[PORTS][256];
  bit skip_short[PORTS][256];
  int short_words[PORTS][256];
  int long_words[PORTS][256];
  bit contrast_high[PORTS];
  int flood_after[PORTS];
  int idle_after_pixel[PORTS];
  int flood_cycles[PORTS];
  int frame_gap[PORTS];
  int early_row[PORTS];
  int early_short[PORTS];

  task automatic send(int p, logic [1:0] tag, logic [31:0] data, bit early = 0);
    while (tx[p].size() >= 6)
      @(posedge core_clk);
    tx[p].push_back({early, tag, data});
    model[p].put({tag, data});
  endtask

  task automatic send_idle(int p, int words);
    for (int i = 0; i < words; i++)
      send(p, TAG_IDLE, 32'd0);
  endtask

  task automatic send_frame_start(int p, int number);
    while (hold_frames)
      @(posedge core_clk);
    frames_started[p]++;
    frame_sent[p] = number & 16'hffff;
    send(p, TAG_CONTROL, {OP_FRAME, 12'd0, 16'(number)});
  endtask

  task automatic send_frame_end(int p);
    send(p, TAG_CONTROL, {OP_END, 28'd0});
  endtask

  task automatic send_row_start(int p, bit is_long, int y, int time_field);
    send(p, TAG_CONTROL, {is_long ? OP_LONG : OP_SHORT, 7'd0, 9'(time_field), 12'(y)},
         y == (is_long ? early_row[p] : early_short[p]));
    row_time_now[p] = time_field;
  endtask

  function automatic logic [31:0] event_word(int x, int y, bit polarity, int stamp);
    return {10'(x), 12'(y), polarity, 9'(stamp)};
  endfunction

  function automatic int hot_cell(int p, int r, int i);
    return (i * 41 + r * 13 + hot_offset[p]) % ROW_WORDS;
  endfunction

  function automatic bit allowed_polarity(int p);
    int mask;
    mask = model[p].active.pol_mask;
    if (mask == 1)
      return 0;
    if (mask == 2)
      return 1;
    return 1'($urandom_range(1, 0));
  endfunction

  function automatic int clamp_pixel(int value);
    if (value < 0)
      return 0;
    if (value > 4095)
      return 4095;
    return value;
  endfunction

  // An event that a rule discards
  function automatic logic [31:0] noise_event(int p);
    config_t c;
    int kind;
    c = model[p].active;
    kind = $urandom_range(3, 0);
    if (kind == 2 && c.pol_mask == 3)
      kind = 0;
    if (kind == 3 && c.max_age > 480)
      kind = 1;
    case (kind)
      1: return event_word($urandom_range(959, 0), c.rows + $urandom_range(300, 0), allowed_polarity(p), row_time_now[p]);
      2: return event_word($urandom_range(959, 0), $urandom_range(c.rows - 1, 0), (c.pol_mask == 1), row_time_now[p]);
      3: return event_word($urandom_range(959, 0), $urandom_range(c.rows - 1, 0), allowed_polarity(p),
                           row_time_now[p] - c.max_age - 1 - $urandom_range(20, 0));
      default: return event_word(960 + $urandom_range(63, 0), $urandom_range(c.rows - 1, 0), allowed_polarity(p),
                                 row_time_now[p]);
    endcase
  endfunction

  // An event for a cell row whose motion reads are far from this point of the stream
  function automatic logic [31:0] band_event(int p);
    config_t c;
    int r;
    int column;
    int age;
    bit clash;
    c = model[p].active;
    for (int attempt = 0; attempt < 40; attempt++) begin
      r = $urandom_range(((c.rows / 2 < BAND_SLOTS) ? c.rows / 2 : BAND_SLOTS) - 1, 0);
      clash = 0;
      foreach (unsafe_rows[p][i])
        if (unsafe_rows[p][i] == r)
          clash = 1;
      if (!clash)
        break;
    end
    if (clash)
      return noise_event(p);
    if ($urandom_range(99, 0) < 85)
      column = hot_cell(p, r, $urandom_range(11, 0));
    else
      column = $urandom_range(ROW_WORDS - 1, 0);
    age = $urandom_range((c.max_age < 8) ? c.max_age : 8, 0);
    return event_word(2 * column + $urandom_range(1, 0), 2 * r + $urandom_range(1, 0), allowed_polarity(p),
                      row_time_now[p] - age);
  endfunction

  function automatic logic [31:0] random_event(int p);
    if (event_mode[p] == EVENTS_NOISE || $urandom_range(99, 0) < noise_percent[p])
      return noise_event(p);
    return band_event(p);
  endfunction

  function automatic logic [31:0] pixel_word(int p, bit is_long, int w);
    int first;
    int second;
    int amplitude;
    first = $urandom_range(4095, 0);
    if (is_long && tile_amplitude[p][w / 16] == AMPLITUDE_HIGH) begin
      first = $urandom_range(1000, 0);
      second = first + $urandom_range(1900, 1200);
      if ($urandom_range(1, 0))
        return {8'd0, 12'(first), 12'(second)};
    end else if (is_long) begin
      amplitude = tile_amplitude[p][w / 16];
      second = clamp_pixel(first + $urandom_range(2 * amplitude, 0) - amplitude);
    end else begin
      second = $urandom_range(4095, 0);
      first = $urandom_range(4095, 0);
    end
    return {8'd0, 12'(second), 12'(first)};
  endfunction

  // Cell rows that the lanes may be reading now
  function automatic void refresh_unsafe(int p, int next_long);
    int half;
    int base[$];
    unsafe_rows[p].delete();
    foreach (long_history[p][i])
      base.push_back(long_history[p][i]);
    if (next_long >= 0)
      base.push_back(next_long / 2);
    half = model[p].active.rows / 2;
    foreach (base[i]) begin
      unsafe_rows[p].push_back(base[i]);
      if (half > BAND_SLOTS) begin
        unsafe_rows[p].push_back((base[i] + BAND_SLOTS) % half);
        unsafe_rows[p].push_back((base[i] + half - BAND_SLOTS) % half);
      end
    end
  endfunction

  // Words first to last - 1 of a row, with their inserts. Where the row ends at last,
  // the inserts beyond it follow its last word.
  task automatic send_row_words(int p, bit is_long, int y, int first, int last, bit row_end = 0);
    insert_t plan[$];
    int place;

    row_end |= last == ROW_WORDS;

    // Stable insertion by index. Verilator ignores the with clause of sort() on this queue.
    foreach (inserts[p][i])
      if (inserts[p][i].y == y && inserts[p][i].is_long == is_long && inserts[p][i].index >= first &&
          (inserts[p][i].index < last || row_end)) begin
        place = plan.size();
        while (place > 0 && plan[place - 1].index > inserts[p][i].index)
          place--;
        plan.insert(place, inserts[p][i]);
      end
    for (int w = first; w < last; w++) begin
      while (plan.size() > 0 && plan[0].index <= w) begin
        send(p, plan[0].word[33:32], plan[0].word[31:0]);
        void'(plan.pop_front());
      end
      if (event_mode[p] != EVENTS_NONE && $urandom_range(ROW_WORDS - 1, 0) < events_per_row[p])
        send(p, TAG_EVENT, random_event(p));
      send(p, TAG_PIXELS, pixel_word(p, is_long, w));
      send_idle(p, idle_after_pixel[p]);
    end
    if (row_end)
      foreach (plan[i])
        send(p, plan[i].word[33:32], plan[i].word[31:0]);
  endtask

  task automatic send_row(int p, bit is_long, int y, int time_field, int next_long);
    send_row_start(p, is_long, y, time_field);
    if (is_long) begin
      long_history[p].push_back(y / 2);
      if (long_history[p].size() > 3)
        void'(long_history[p].pop_front());
    end
    refresh_unsafe(p, next_long);
    send_row_words(p, is_long, y, 0, is_long ? long_words[p][y % 256] : short_words[p][y % 256], 1);
  endtask

  // Two events on every rx cycle, anywhere in the band
  task automatic send_flood(int p, int cycles);
    config_t c;
    c = model[p].active;
    for (int i = 0; i < 2 * cycles; i++)
      send(p, TAG_EVENT, event_word($urandom_range(959, 0), $urandom_range(c.rows - 1, 0), allowed_polarity(p),
                                    row_time_now[p]));
  endtask

  // A high-contrast tile sums to between 2^19 and 2^20 over a tile row
  localparam int AMPLITUDE_HIGH = 4096;

  function automatic void new_tile_amplitudes(int p);
    for (int t = 0; t < TILES; t++)
      tile_amplitude[p][t] = (contrast_high[p] && t % 7 == 0) ? AMPLITUDE_HIGH : $urandom_range(400, 0);
  endfunction

  task automatic send_frame(int p, int number, int rows);
    send_frame_span(p, number, 0, rows);
  endtask

  // One frame of rows first to rows-1. Short row y goes at row time y and long row y
  // stagger_of[y] row times later, long rows first within a row time.
  task automatic send_frame_span(int p, int number, int first, int rows);
    int long_time[256];
    int previous;
    int next_long;
    int field;
    int t;
    previous = -1;
    for (int y = first; y < rows; y++) begin
      long_time[y] = y + stagger_of[p][y];
      if (long_time[y] <= previous)
        long_time[y] = previous + 1;
      previous = long_time[y];
    end
    new_tile_amplitudes(p);
    send_frame_start(p, number);
    next_long = first;
    t = first;
    while (next_long < rows || t < rows) begin
      field = (row_clock[p] + t - first) % 512;
      if (next_long < rows && long_time[next_long] == t) begin
        send_row(p, 1, next_long, field, (next_long + 1 < rows) ? next_long + 1 : -1);
        next_long++;
      end
      if (t < rows && !skip_short[p][t])
        send_row(p, 0, t, field, (next_long < rows) ? next_long : -1);
      else if (t < rows)
        row_time_now[p] = field;
      if (t == flood_after[p])
        send_flood(p, flood_cycles[p]);
      t++;
    end
    row_clock[p] += t - first;
    send_frame_end(p);
    send_idle(p, frame_gap[p]);
  endtask

  function automatic void plain_stagger(int p, int stagger);
    for (int y = 0; y < 256; y++) begin
      stagger_of[p][y] = stagger;
      skip_short[p][y] = 0;
      short_words[p][y] = ROW_WORDS;
      long_words[p][y] = ROW_WORDS;
    end
  endfunction

  // After core_rst_n the estimator RAMs are zeroed before any threshold is read
  int core_releases = 0;

  task automatic core_released();
    foreach (model[p])
      model[p].core_reset_end(to_config(shadow));
    core_releases++;
    fork
      begin
        automatic int release_number = core_releases;
        core_cycles(2600);
        if (release_number == core_releases)
          foreach (model[p])
            model[p].thresholds_late = 0;
      end
    join_none
  endtask

  // Start-up: every reset at once, then the configuration and the quiet time
  task automatic start_up();
    for (int p = 0; p < PORTS; p++) begin
      ram[p] = new();
      model[p] = new(p, ram[p]);
      reset_monitor(p);
      free_rows[p] = 0;
      tready_mode[p] = READY_HIGH;
      tready_percent[p] = 100;
      event_mode[p] = EVENTS_NONE;
      events_per_row[p] = 0;
      noise_percent[p] = 20;
      hot_offset[p] = $urandom_range(479, 0);
      row_clock[p] = $urandom_range(511, 0);
      row_time_now[p] = row_clock[p];
      flood_after[p] = -1;
      flood_cycles[p] = 0;
      idle_after_pixel[p] = 0;
      frame_gap[p] = 200;
      early_row[p] = -1;
      early_short[p] = -1;
      contrast_high[p] = 0;
      plain_stagger(p, 1);
    end
    shadow = default_regs();
    irq_en_shadow = 0;
    ram_addr_shadow = 0;
    ram_high_shadow = 0;
    core_rst_n = 0;
    hresetn = 0;
    rx_rst_n = '0;
    #250;
    rx_rst_n = '1;
    @(posedge hclk);
    #1 hresetn = 1;
    #20;
    @(posedge core_clk);
    #0.2 core_rst_n = 1;
    core_released();
    monitor_on = 1;
    #150;
  endtask

  function automatic regs_t random_regs();
    regs_t r;
    r = default_regs();
    r.gain = 32'($urandom_range(4095, 16));
    r.knee = {16'($urandom_range(2048, 16)), 4'd0, 12'($urandom_range(3900, 1500))};
    r.motion = {15'd0, 9'($urandom_range(200, 0)), 7'd0, 1'b1};
    r.event_cfg = {15'd0, 9'($urandom_range(100, 16)), 6'd0, 2'($urandom_range(3, 1))};
    r.frame = 32'd1;
    r.est = {13'd0, 3'($urandom_range(3, 1)), 3'd0, 5'($urandom_range(17, 14)), 4'd0, 4'd2};
    return r;
  endfunction

  // Short frames of a few rows each
  task automatic mini_frames(int p, int first_number, int count, int rows);
    for (int f = 0; f < count && !stop_traffic; f++)
      send_frame(p, (first_number + f) & 16'hffff, rows);
  endtask

  task automatic mini_frames_until_stop(int p, int first_number, int rows);
    int f;
    f = 0;
    while (!stop_traffic) begin
      send_frame(p, (first_number + f) & 16'hffff, rows);
      f++;
    end
  endtask

  // Reset pulses at their minimum lengths
  // An unaligned pulse starts at once and takes one core cycle more, to keep its minimum length
  task automatic core_reset_pulse(bit traffic, bit aligned = 1);
    hold_frames = 1;
    if (aligned) begin
      @(posedge core_clk);
      #0.2;
    end
    foreach (model[p])
      model[p].core_reset_begin();
    core_reset_age = 0;
    core_reset_active = 1;
    core_rst_n = 0;
    core_cycles(aligned ? 200 : 201);
    #0.2;
    core_rst_n = 1;
    core_reset_active = 0;
    core_released();
    foreach (model[p]) begin
      reset_monitor(p);
      free_rows[p] = 0;
      if (traffic)
        for (int i = FIFO_EVENT_DROP; i <= FIFO_CTRL_DROP; i++)
          model[p].counter_unbounded(i);
    end
    core_cycles(400);
    hold_frames = 0;
  endtask

  // Every row the model expects has come out
  task automatic wait_rows_out(int p, int cycles, string what);
    bit pending;
    for (int i = 0; i < cycles; i++) begin
      pending = rows_pending(p);
      if (!pending) begin
        if (quiet_cycles[p] >= 600)
          model[p].settle_unseen();
        return;
      end
      @(posedge core_clk);
    end
    fail($sformatf("port %0d: %s", p, what));
  endtask

  task automatic port_reset_pulse(int p);
    tx[p].delete();
    rx_rst_n[p] = 0;
    model[p].port_reset();
    #80;
    rx_rst_n[p] = 1;
  endtask

  // hresetn is synchronous to hclk, so it is changed just after an edge
  task automatic ahb_reset_assert();
    @(posedge hclk);
    #1 hresetn = 0;
  endtask

  task automatic check_hreadyout_in_reset(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1)
        fail("hreadyout low while hresetn is asserted");
    end
  endtask

  task automatic after_ahb_reset();
    shadow = default_regs();
    irq_en_shadow = 0;
    ram_addr_shadow = 0;
    ram_high_shadow = 0;
  endtask

  task automatic check_defaults();
    regs_t d;
    logic [31:0] data;
    d = default_regs();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_INFO, INFO_VALUE, "INFO");
    reg_expect(REG_GAIN, d.gain, "GAIN default");
    reg_expect(REG_KNEE, d.knee, "KNEE default");
    reg_expect(REG_MOTION, d.motion, "MOTION default");
    reg_expect(REG_EVENT, d.event_cfg, "EVENT default");
    reg_expect(REG_FRAME, d.frame, "FRAME default");
    reg_expect(REG_EST, d.est, "EST default");
    reg_expect(REG_COMMIT, 32'd0, "COMMIT default");
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b0)
      fail("STATUS.CORE_RESET set after hresetn");
    reg_expect(REG_RAM_ADDR, ram_addr_shadow, "RAM_ADDR");
    reg_expect(REG_RAM_WDATA_HI, 32'd0, "RAM_WDATA_HI default");
  endtask

  // workload: full-rate rows with an LED-flicker flood on every port
  task automatic test_workload();
    regs_t r;
    longint drops;
    real rate;
    real slowest;
    int cycles;
    deadline = 300us;
    start_up();
    r = random_regs();
    r.motion = {15'd0, 9'd256, 7'd0, 1'b1};
    r.event_cfg = {15'd0, 9'd64, 6'd0, 2'd3};
    configure(r);
    commit(0, 1);
    cycles = 2500;
    for (int p = 0; p < PORTS; p++) begin
      flood_after[p] = 20 + 2 * p;
      flood_cycles[p] = cycles;
      frame_gap[p] = 100;
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 37 * p);
          send_frame(p, 1000 * p + 7, 64);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
    drops = 0;
    slowest = 1.0e9;
    for (int q = 0; q < PORTS; q++) begin
      drops += last_count[q][FIFO_EVENT_DROP] + last_count[q][FIFO_PIXEL_DROP] + last_count[q][QUEUE_DROP];
      rate = real'(last_count[q][EVENT_ACCEPT]) / real'(cycles);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE flood_drops %0d", drops);
    $display("FIGURE flood_rate %0.3f", slowest);
    if (drops != 0)
      fail($sformatf("the flood lost %0d words or events", drops));
    if (slowest < 1.99)
      fail($sformatf("flood rate %0.3f events per rx cycle, below 1.99", slowest));
  endtask

  // basic: two frames with events, every beat, the thresholds and the estimator RAM
  task automatic test_basic();
    regs_t r;
    logic [31:0] value;
    int number[PORTS];
    logic [38:0] word;
    deadline = 300us;
    start_up();
    r = random_regs();
    configure(r);
    reg_write(REG_IRQ_EN, 32'd2);
    reg_write(REG_STATUS, 32'd3);
    commit(0, 1);
    if (irq !== 1'b1)
      fail("irq low after COMMIT_DONE with IRQ_EN[1] set");
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1)
      fail("STATUS.COMMIT_DONE not set after a commit");
    reg_write(REG_STATUS, 32'd2);
    @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq stays high after STATUS.COMMIT_DONE is cleared");
    reg_expect(REG_GAIN, r.gain, "GAIN");
    reg_expect(REG_KNEE, r.knee, "KNEE");
    reg_expect(REG_EST, r.est, "EST");

    // Tile row 0 starts from valid words of frame number - 1 for some tiles
    number = '{10, 511, 1023, 65535};
    for (int q = 0; q < PORTS; q++)
      for (int w = 0; w < 2 * TILES; w++) begin
        word = 39'd0;
        if (w < TILES && $urandom_range(1, 0))
          word = {1'b1, 4'($urandom_range(15, 0)), 24'($urandom_range(400000, 0)), 10'((number[q] - 1) & 1023)};
        ram_write(q, w, word);
      end

    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_BAND;
      events_per_row[p] = 12;
      noise_percent[p] = 20;
      tready_mode[p] = READY_RANDOM;
      tready_percent[p] = (p == 3) ? 72 : 90 - 5 * p;
      frame_gap[p] = 300;
      contrast_high[p] = 1;

      // Long rows 31 and 32 back to back, so that tile row 1 starts while tile row 0's sums go out
      skip_short[p][32] = 1;

      // The frame's last row cut short, so that its padding ends tile row 1's sums
      long_words[p][63] = 200;
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 53 * p);
          send_frame(p, number[p], 64);

          // Frames back to back, so that tile row 0's update and the next request for it meet
          frame_gap[p] = 0;
          send_frame(p, (number[p] + 1) & 16'hffff, 32);
          send_frame(p, (number[p] + 2) & 16'hffff, 2);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
    for (int q = 0; q < PORTS; q++)
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < TILES; i += 7)
          ram_compare(q, t * TILES + i);
  endtask

  // A frame of eight rows with a stagger of four, so that long rows 4 to 7 come alone
  // and back to back at its end. Rows 4, 5 and 6 are cut short. The port carries a word
  // on every edge throughout: events fill the room around the frame at two an rx cycle,
  // and some go between the pixel words. With tready high no word may be dropped.
  int cut_lengths[PORTS][3] = '{'{470, 463, 400}, '{360, 300, 240}, '{160, 80, 1}, '{0, 479, 200}};

  task automatic send_noise_flood(int p, int cycles);
    for (int i = 0; i < 2 * cycles; i++)
      send(p, TAG_EVENT, noise_event(p));
  endtask

  task automatic send_cut_rows(int p, int number, int cuts[3]);
    plain_stagger(p, 4);
    foreach (cuts[i])
      long_words[p][4 + i] = cuts[i];
    event_mode[p] = EVENTS_NOISE;
    events_per_row[p] = 24;
    tready_mode[p] = READY_HIGH;
    frame_gap[p] = 0;
    send_noise_flood(p, 200);
    send_frame(p, number, 8);
    send_noise_flood(p, 400);
    plain_stagger(p, 1);
  endtask

  // tready low for a number of cycles once the model has taken row y's start word
  task automatic hold_at_row(int p, bit is_long, int y, int cycles);
    fork
      begin
        while (!(model[p].row_active && model[p].row_long == is_long && model[p].row_y == y))
          @(posedge core_clk);
        tready_mode[p] = READY_LOW;
        core_cycles(cycles);
        tready_mode[p] = READY_HIGH;
      end
    join_none
  endtask

  // Long rows 4 and 6 are cut at their start. tready falls with the first cut for 350
  // cycles, so that most of the padding is still to come when long row 5 starts after
  // short row 5: row 5 must be skipped, not held behind the padding. With the second
  // cut it falls for 100 cycles only, and long row 7 must come out.
  task automatic send_held_cut(int p, int number);
    plain_stagger(p, 1);
    long_words[p][4] = 0;
    long_words[p][6] = 0;
    event_mode[p] = EVENTS_NONE;
    tready_mode[p] = READY_HIGH;
    hold_at_row(p, 0, 5, 350);
    hold_at_row(p, 0, 7, 100);
    send_frame(p, number, 8);
  endtask

  // Tile row ends skipped right behind a row cut at its start: row 31 within a frame, then
  // row 63 before the frame's end. tready falls with the first cut, so that row 32 is
  // skipped too and row 33 is the first row out of tile row 1. It falls again with the
  // second cut, so that the next frame's first long row is skipped as well and row 25
  // must carry tuser. Every tile row's first row out must start its sums anew.
  task automatic send_tile_end_skips(int p, int number);
    contrast_high[p] = 1;
    plain_stagger(p, 1);
    long_words[p][30] = 0;
    skip_short[p][31] = 1;
    skip_short[p][32] = 1;
    hold_at_row(p, 1, 31, 450);
    send_frame_span(p, number, 28, 64);
    plain_stagger(p, 1);
    long_words[p][62] = 0;
    skip_short[p][63] = 1;
    frame_gap[p] = 0;
    hold_at_row(p, 1, 63, 500);
    send_frame_span(p, number + 1, 56, 64);
    plain_stagger(p, 1);
    skip_short[p][24] = 1;
    frame_gap[p] = 200;
    send_frame_span(p, number + 2, 24, 32);
    plain_stagger(p, 1);
  endtask

  function automatic void expect_outcome(int p, int number, int y, int outcome);
    string key;
    key = model[p].row_key(number, y);
    if (!model[p].outcome_of.exists(key))
      fail($sformatf("port %0d: long row %0d of frame %0d never started", p, y, number));
    else if (model[p].outcome_of[key] == ROW_OUTPUT && outcome != ROW_OUTPUT)
      fail($sformatf("port %0d: long row %0d of frame %0d came out, expected skipped", p, y, number));
    else if (model[p].outcome_of[key] != ROW_OUTPUT && outcome == ROW_OUTPUT)
      fail($sformatf("port %0d: long row %0d of frame %0d was skipped, expected out", p, y, number));
  endfunction

  // stagger: stagger 1 and 8, stagger 9 and missing short rows, all in one frame a port
  task automatic test_stagger();
    regs_t r;
    deadline = 300us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    configure(r);
    commit(0, 1);
    for (int y = 0; y < 128; y++) begin
      stagger_of[0][y] = (y < 16) ? 1 : (y < 32) ? 8 : (y < 48) ? 9 : 1;
      stagger_of[1][y] = 8;
      stagger_of[2][y] = 9;
      stagger_of[3][y] = $urandom_range(8, 1);
    end
    skip_short[0][52] = 1;
    skip_short[1][20] = 1;
    skip_short[3][33] = 1;
    skip_short[3][34] = 1;

    // Rows cut short. A long row reads zero short pixels past its short row's end, whatever
    // the slot held before.
    short_words[0][20] = 150;
    short_words[1][21] = 37;
    short_words[2][22] = 479;
    short_words[3][23] = 0;
    long_words[0][26] = 200;
    long_words[1][27] = 1;
    long_words[2][28] = 479;
    long_words[3][29] = 0;
    for (int p = 0; p < PORTS; p++)
      tready_mode[p] = (p == 3) ? READY_RANDOM : READY_HIGH;
    tready_percent[3] = 80;
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 29 * p);
          send_frame(p, 3 + p, 64);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
    for (int q = 0; q < PORTS; q++)
      if (last_count[q][ALIGN_MISS] == 0)
        fail($sformatf("port %0d: no row was output without its short row", q));

    // Long rows cut short and followed at once by the next long row, at full rate
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_cut_rows(p, 8 + p, cut_lengths[p]);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();

    // A padding slowed by tready, and skipped tile row ends
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_held_cut(p, 12 + p);
          send_tile_end_skips(p, 16 + 4 * p);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
    for (int q = 0; q < PORTS; q++) begin
      expect_outcome(q, 12 + q, 5, ROW_SKIPPED);
      expect_outcome(q, 12 + q, 7, ROW_OUTPUT);
      expect_outcome(q, 16 + 4 * q, 31, ROW_SKIPPED);
      expect_outcome(q, 16 + 4 * q, 32, ROW_SKIPPED);
      expect_outcome(q, 16 + 4 * q, 33, ROW_OUTPUT);
      expect_outcome(q, 17 + 4 * q, 63, ROW_SKIPPED);
      expect_outcome(q, 18 + 4 * q, 24, ROW_SKIPPED);
      expect_outcome(q, 18 + 4 * q, 25, ROW_OUTPUT);
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < TILES; i += 7)
          ram_compare(q, t * TILES + i);
    end
  endtask

  // band: rows leaving and entering the band, and the band running on over a frame end
  int barrier_count = 0;

  task automatic barrier(int expected);
    barrier_count++;
    while (barrier_count < expected)
      @(posedge core_clk);
  endtask

  task automatic test_band();
    regs_t r;
    int tiles[4] = '{0, 1, 2, 20};
    deadline = 300us;
    start_up();
    r = random_regs();
    r.knee = {16'd256, 4'd0, 12'd4095};
    r.motion = {15'd0, 9'd0, 7'd0, 1'b1};
    r.event_cfg = {15'd0, 9'd511, 6'd0, 2'd3};
    r.est = {13'd0, 3'd2, 3'd0, 5'd31, 4'd0, 4'd2};
    configure(r);
    commit(0, 1);
    ram_clear(2 * TILES);
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_BAND;
      events_per_row[p] = 10;
      noise_percent[p] = 5;
      frame_gap[p] = 300;
      tready_mode[p] = (p % 2) ? READY_RANDOM : READY_HIGH;
      tready_percent[p] = 85;

      // Rows that leave the band take no events until their slot is free, and then
      // collect for the same row of the next frame
      for (int k = 0; k < 5; k++) begin
        automatic int row_index = (k < 3) ? k + 1 : (k == 3) ? 10 : 20;
        for (int e = 0; e < 3; e++)
          inserts[p].push_back('{2 * row_index + 1, 1, 50 + 70 * e,
                                 {TAG_EVENT, event_word(2 * hot_cell(p, row_index, e), 2 * row_index, 1'b1, 0)}});
        for (int e = 0; e < 2; e++)
          inserts[p].push_back('{2 * row_index + 2, 0, 320 + 40 * e,
                                 {TAG_EVENT, event_word(2 * hot_cell(p, row_index, e) + 1, 2 * row_index + 1, 1'b0, 0)}});
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 41 * p);
          send_frame(p, 200 + 10 * p, 64);
          inserts[p].delete();
          send_frame(p, 201 + 10 * p, 8);
          barrier(PORTS);
          jobs--;
        end
      join_none
    end
    wait_jobs();

    // A band of 64 cell rows: row 32 is out until row 0 has left
    r.frame = 32'd2;
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NONE;
      for (int e = 0; e < 4; e++) begin
        inserts[p].push_back('{1, 0, 100 + 20 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 32, e), 64, 1'b1, 0)}});
        inserts[p].push_back('{1, 1, 30 + 20 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 32, e), 65, 1'b1, 0)}});
        inserts[p].push_back('{1, 1, 40 + 20 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 0, e), 1, 1'b1, 0)}});
        inserts[p].push_back('{2, 0, 300 + 20 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 32, e), 64, 1'b0, 0)}});
        inserts[p].push_back('{2, 0, 310 + 20 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 0, e), 0, 1'b0, 0)}});
        inserts[p].push_back('{2, 0, 320 + 20 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 33, e), 66, 1'b0, 0)}});
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_frame(p, 202 + 10 * p, 8);
          jobs--;
        end
      join_none
    end
    wait_jobs();

    // A band reset to cell row 60 of 96. The band then runs from slot 28 through slot 31
    // and on from slot 0 with the next lap's rows 64 to 91.
    r.frame = 32'd3;
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      inserts[p].delete();
      for (int e = 0; e < 3; e++) begin
        inserts[p].push_back('{121, 1, 150 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 64, e), 128, 1'b1, 0)}});
        inserts[p].push_back('{121, 1, 160 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 65, e) + 1, 131, 1'b0, 0)}});
        inserts[p].push_back('{121, 1, 170 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 32, e), 64, 1'b1, 0)}});
        inserts[p].push_back('{121, 1, 250 + 10 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 92, e), 184, 1'b1, 0)}});
        inserts[p].push_back('{122, 0, 100 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 64, e) + 1, 129, 1'b0, 0)}});
        inserts[p].push_back('{122, 0, 110 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 65, e + 3), 130, 1'b1, 0)}});
        inserts[p].push_back('{122, 0, 120 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 0, e), 1, 1'b1, 0)}});
        inserts[p].push_back('{122, 0, 130 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 33, e + 3), 66, 1'b0, 0)}});

        // Rows 92 and 93 have entered the band in slots 28 and 29 by then, and row 94 has not
        inserts[p].push_back('{124, 0, 300 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 92, e), 185, 1'b1, 0)}});
        inserts[p].push_back('{124, 0, 310 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 93, e), 186, 1'b1, 0)}});
        inserts[p].push_back('{124, 0, 320 + 30 * e, {TAG_EVENT, event_word(2 * hot_cell(p, 94, e), 188, 1'b1, 0)}});
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_frame_span(p, 203 + 10 * p, 120, 132);
          jobs--;
        end
      join_none
    end
    wait_jobs();

    // A frame of 576 rows with long rows alone, cut short after 40 words. Row 31 ends
    // the sums that the frame before left open. Row 575 resets the band to cell row 287,
    // the frame's last, so slots 0 to 30 hold cell rows 0 to 30 of the next lap, which
    // take events. Tile row 17 sums rows 574 and 575, and the last row's padding ends it.
    r.frame = 32'd9;
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      inserts[p].delete();
      for (int k = 0; k < 31; k++)
        inserts[p].push_back('{575, 1, 4 + k, {TAG_EVENT, event_word(2 * hot_cell(p, k, 0), 2 * k + k % 2, 1'b1, 0)}});
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_long_rows(p, 204 + 10 * p, '{31, 574, 575}, 40);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
    for (int q = 0; q < PORTS; q++)
      foreach (tiles[i])
        ram_compare(q, 17 * TILES + tiles[i]);
  endtask

  // Long rows alone, each cut short after the given number of words. An ignored control
  // word ends each row at once, and the idle words after it make up a whole row time, so
  // that the padding has gone out before the next row's pixels come.
  task automatic send_long_rows(int p, int number, int rows[$], int words);
    int field;
    new_tile_amplitudes(p);
    send_frame_start(p, number);
    foreach (rows[i]) begin
      field = (row_clock[p] + i) % 512;
      long_words[p][rows[i] % 256] = words;
      send_row(p, 1, rows[i], field, (i + 1 < rows.size()) ? rows[i + 1] : -1);
      send(p, TAG_CONTROL, 32'd0);
      send_idle(p, ROW_WORDS - words + 32);
    end
    row_clock[p] += rows.size();
    send_frame_end(p);
    send_idle(p, frame_gap[p]);
  endtask

  // forward: bursts on one bank word and its neighbours, against the lanes' reads
  task automatic burst(int p, int y, bit is_long, int index, int r, int cells[$]);
    foreach (cells[i])
      inserts[p].push_back('{y, is_long, index,
                             {TAG_EVENT, event_word(2 * cells[i] + (i % 2), 2 * r + ((i / 2) % 2), 1'(i % 2), 0)}});
  endtask

  task automatic test_forward();
    regs_t r;
    int lane;
    int group;
    int c[8];
    int beside;
    int apart;
    int read_word;
    deadline = 200us;
    start_up();
    r = random_regs();
    r.knee = {16'd256, 4'd0, 12'd4095};
    r.motion = {15'd0, 9'd0, 7'd0, 1'b1};
    r.event_cfg = {15'd0, 9'd511, 6'd0, 2'd3};
    r.est = {13'd0, 3'd2, 3'd0, 5'd31, 4'd0, 4'd6};
    configure(r);
    commit(0, 1);
    ram_clear(2 * TILES);
    for (int p = 0; p < PORTS; p++) begin
      lane = p;
      group = 3 + 2 * p;
      for (int j = 0; j < 8; j++)
        c[j] = 32 * group + lane + 4 * j;
      beside = 32 * (group + 1) + lane;
      apart = 32 * (group + 2) + lane + 8;

      // Cell row 2, well before its reads: six, five and seventeen events on one word,
      // mixed with the next word (other bank) and the word two on (same bank)
      burst(p, 3, 0, 100, 2, '{c[0], c[0], apart, c[0], c[1], c[0], beside, c[0]});
      burst(p, 3, 0, 140, 2, '{c[1], apart, c[1], c[0], c[2], c[2], c[2], c[2]});
      burst(p, 3, 0, 180, 2, '{c[1], c[2], c[2], beside, c[1], c[2], apart, beside});
      burst(p, 4, 0, 100, 2, '{c[2], c[2], c[2], c[2], c[2], c[2], beside, beside});
      burst(p, 4, 0, 160, 2, '{c[2], c[2], c[2], c[2], c[2], c[7], c[7], c[7]});

      // Cell row 5, during its first long row and around the read of the word
      read_word = 32 * group + lane;
      burst(p, 10, 1, read_word - 3, 5, '{c[0], c[0], c[3], c[0]});
      burst(p, 10, 1, read_word, 5, '{c[0], c[3], c[1], c[3]});
      burst(p, 10, 1, read_word + 6, 5, '{c[0], c[1], c[3], c[3]});
      burst(p, 10, 1, read_word + 14, 5, '{c[0], c[1], c[1], c[3]});
      burst(p, 10, 1, read_word + 30, 5, '{c[1], c[1], c[6], c[6]});

      // Cell row 7 during its clearing row, and row 9 on the same bank meanwhile
      burst(p, 15, 1, read_word - 2, 7, '{c[0], c[0], c[0], c[0], c[0], c[0]});
      burst(p, 15, 1, read_word, 9, '{c[0], c[0], c[0], c[5], c[0], c[0], c[0], c[5]});
      burst(p, 15, 1, read_word + 4, 9, '{c[5], c[5], c[5], c[5]});

      // A queue backlog on the bank of row 7's first motion word, just ahead of the start
      // of the row's clearing, then an event for row 7 in the same FIFO entry as that start,
      // which is out of the band. Had it been queued, it would reach its word after the
      // clearing read and be applied. On port 3 the backlog ends with six events that
      // lose their race with the clearing read.
      if (p < 3)
        burst(p, 15, 0, ROW_WORDS, 7, '{128 + lane, 192 + lane, 256 + lane, 320 + lane, 384 + lane, 448 + lane,
                                        132 + lane, 196 + lane});
      else
        burst(p, 15, 0, ROW_WORDS, 7, '{192 + lane, 256 + lane, 320 + lane, 384 + lane, 196 + lane, 260 + lane,
                                        lane, lane + 4, lane + 8, lane + 12, lane + 20, lane + 24});
      burst(p, 15, 1, 0, 7, '{lane + 16});
      early_row[p] = 15;
      tready_mode[p] = READY_HIGH;
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 23 * p);
          send_frame(p, 40 + p, 24);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
  endtask

  // overload: a hot bank word, then tready low over several rows until a control word is lost
  task automatic overload_port(int p, int number);
    int field;
    int c[8];
    new_tile_amplitudes(p);
    send_frame_start(p, number);
    send_row(p, 0, 0, row_clock[p] % 512, 0);
    for (int y = 0; y < 3; y++) begin
      field = (row_clock[p] + y + 1) % 512;
      send_row(p, 1, y, field, y + 1);
      send_row(p, 0, y + 1, field, y + 1);
    end
    model[p].loose_begin();
    for (int i = 0; i < 600; i++)
      send(p, TAG_EVENT, event_word(2 * (96 + 4 * (i % 8)) + 1, 40, 1'b1, 0));
    tready_mode[p] = READY_LOW;
    for (int y = 3; y < 12; y++) begin
      field = (row_clock[p] + y + 1) % 512;
      send_row_start(p, 1, y, field);
      for (int w = 0; w < ROW_WORDS; w++) begin
        if (w % 24 == 0)
          send(p, TAG_EVENT, event_word(961, 2, 1'b1, 0));
        send(p, TAG_PIXELS, pixel_word(p, 1, w));
      end
      send_row_start(p, 0, y + 1, field);
      for (int w = 0; w < ROW_WORDS; w++)
        send(p, TAG_PIXELS, pixel_word(p, 0, w));
    end
    row_clock[p] += 13;

    // While tready is held low every pixel word is dropped, but for the few hundred that
    // the FIFOs and lanes hold. No more events and control words are dropped than were sent.
    model[p].counter_range(FIFO_PIXEL_DROP, 18 * ROW_WORDS - 2000, 18 * ROW_WORDS);
    model[p].counter_range(FIFO_EVENT_DROP, 1, 600 + 9 * ROW_WORDS / 24);
    model[p].counter_range(FIFO_CTRL_DROP, 1, 18);
    tready_mode[p] = READY_HIGH;
    send_frame_end(p);
    send_idle(p, 16);
    wait_port_quiet(p);
    model[p].loose_end(1);
    send_frame(p, number + 1, 4);
  endtask

  // A long row with the output held, so that its pixels fill the capture FIFO up to the
  // two entries kept for control words. The end of frame must still get in.
  logic [31:0] reserve_pixel_drops;

  task automatic reserve_port(int p, int number);
    new_tile_amplitudes(p);
    send_frame_start(p, number);
    model[p].loose_begin();
    tready_mode[p] = READY_LOW;
    send_row_start(p, 1, 0, row_clock[p] % 512);
    for (int w = 0; w < ROW_WORDS; w++)
      send(p, TAG_PIXELS, pixel_word(p, 1, w));
    send_idle(p, 64);
    send_frame_end(p);
    send_idle(p, 64);
    row_clock[p] += 2;
    tready_mode[p] = READY_HIGH;
    wait_port_quiet(p);
    read_counter(p, FIFO_PIXEL_DROP, reserve_pixel_drops);
    model[p].loose_end(0);
  endtask

  // Stalls that sweep the row: each holds the output just long enough to stop dispatch for
  // a few cycles, and the next one starts 229 or 241 beats further on, so over the frame
  // the stalled pixel word takes every position of a tile, tile ends included. An idle
  // word after each pixel word keeps the capture FIFO from dropping meanwhile. A hold of
  // 222 cycles already drops pixel words.
  task automatic sweep_port(int p, int first_number);
    tready_mode[p] = READY_SWEEP;
    sweep_next[p] = 5;
    sweep_step[p] = 229;
    sweep_count[p] = 0;
    sweep_hold[p] = 205;
    sweep_left[p] = 0;
    idle_after_pixel[p] = 1;
    mini_frames(p, first_number, 1, 32);
    wait_port_quiet(p);
    idle_after_pixel[p] = 0;
    tready_mode[p] = READY_HIGH;

    // The frame's tile row 0 sums, taken under the stalls
    for (int t = 0; t < TILES; t++)
      ram_compare(p, t);
  endtask

  task automatic test_overload();
    regs_t r;
    deadline = 200us;
    start_up();
    r = random_regs();
    r.motion = {15'd0, 9'd256, 7'd0, 1'b1};
    r.event_cfg = {15'd0, 9'd511, 6'd0, 2'd3};
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NOISE;
      events_per_row[p] = 6;
      frame_gap[p] = 150;
    end
    fork
      overload_port(0, 70);
      overload_port(2, 90);
      begin
        reserve_port(1, 80);
        mini_frames(1, 81, 4, 4);
      end
      sweep_port(3, 300);
    join
    wait_drain();
    check_all_counters();
    if (reserve_pixel_drops == 0)
      fail("port 1: no pixel word dropped while the output was held");
    if (last_count[1][FIFO_CTRL_DROP] != 0 || last_count[1][FRAMES_BROKEN] != 0)
      fail($sformatf("port 1: %0d control words dropped and %0d frames broken with the FIFO full of pixels",
                     last_count[1][FIFO_CTRL_DROP], last_count[1][FRAMES_BROKEN]));
    for (int q = 0; q < PORTS; q += 2) begin
      if (last_count[q][QUEUE_DROP] == 0)
        fail($sformatf("port %0d: the hot bank word dropped no event", q));
      if (last_count[q][FIFO_PIXEL_DROP] == 0 || last_count[q][FIFO_CTRL_DROP] == 0 || last_count[q][FIFO_EVENT_DROP] == 0)
        fail($sformatf("port %0d: drops at the capture FIFO %0d events, %0d pixels, %0d control words", q,
                       last_count[q][FIFO_EVENT_DROP], last_count[q][FIFO_PIXEL_DROP], last_count[q][FIFO_CTRL_DROP]));
      if (last_count[q][FRAMES_BROKEN] != 1)
        fail($sformatf("port %0d: FRAMES_BROKEN %0d, expected 1", q, last_count[q][FRAMES_BROKEN]));
      if (last_count[q][FRAMES] != 2)
        fail($sformatf("port %0d: FRAMES %0d, expected 2", q, last_count[q][FRAMES]));
      if (rows_seen[q] - 4 < 3 || rows_seen[q] - 4 >= 12)
        fail($sformatf("port %0d: %0d rows of the overloaded frame came out, of 12 sent", q, rows_seen[q] - 4));
      if (padded_seen[q] == 0)
        fail($sformatf("port %0d: no padded row after pixel drops", q));
      if (tuser_seen[q] != 2)
        fail($sformatf("port %0d: tuser seen %0d times over two frames", q, tuser_seen[q]));
    end
  endtask

  // rx_reset: one port reset alone in mid-row, after drops at its FIFO
  task automatic rx_reset_port(int p, int number);
    logic [31:0] dropped[3];
    int field;
    new_tile_amplitudes(p);
    send_frame_start(p, number);
    send_row(p, 0, 0, row_clock[p] % 512, 0);
    for (int y = 0; y < 2; y++) begin
      field = (row_clock[p] + y + 1) % 512;
      send_row(p, 1, y, field, y + 1);
      send_row(p, 0, y + 1, field, y + 1);
    end
    field = (row_clock[p] + 3) % 512;
    send_row_start(p, 1, 2, field);
    send_row_words(p, 1, 2, 0, 100);
    tready_mode[p] = READY_LOW;
    model[p].events_uncertain = 1;
    for (int i = FIFO_EVENT_DROP; i <= FIFO_CTRL_DROP; i++)
      model[p].counter_unbounded(i);
    send_row_words(p, 1, 2, 100, 300);
    for (int i = 0; i < 300; i++)
      send(p, TAG_EVENT, noise_event(p));
    send_idle(p, 8);
    for (int i = 0; i < 3; i++)
      read_counter(p, i, dropped[i]);
    if (dropped[FIFO_EVENT_DROP] == 0)
      fail($sformatf("port %0d: no event dropped at the capture FIFO before the reset", p));
    tready_mode[p] = READY_HIGH;
    wait_port_quiet(p);
    port_reset_pulse(p);
    wait_rows_out(p, 3000, "the row cut by rx_rst_n waits for the next start of frame");
    model[p].events_uncertain = 0;
    row_clock[p] += 4;
    send_idle(p, 128);
    send_frame(p, number + 1, 4);

    // A second reset in the middle of a short row
    send_frame_start(p, number + 2);
    send_row(p, 0, 0, row_clock[p] % 512, 0);
    field = (row_clock[p] + 1) % 512;
    send_row(p, 1, 0, field, 1);
    send_row_start(p, 0, 1, field);
    send_row_words(p, 0, 1, 0, 200);
    wait_port_quiet(p);
    port_reset_pulse(p);
    row_clock[p] += 2;
    send_idle(p, 128);
    send_frame(p, number + 3, 4);

    // A third between a start of frame and its first row
    send_frame_start(p, number + 4);
    wait_port_quiet(p);
    port_reset_pulse(p);
    send_idle(p, 128);
    send_frame(p, number + 5, 4);

    // A fourth two words into a long row, with tready low for 600 cycles from the reset.
    // Most of the padding that the reset begins is still to send when the next frame's
    // first long row starts, so that row is skipped and row 1 carries tuser.
    send_frame_start(p, number + 6);
    send_row(p, 0, 0, row_clock[p] % 512, 0);
    send_row_start(p, 1, 0, (row_clock[p] + 1) % 512);
    send_row_words(p, 1, 0, 0, 2);
    while (tx[p].size() > 0)
      @(posedge core_clk);
    core_cycles(40);
    tready_mode[p] = READY_LOW;
    port_reset_pulse(p);
    fork
      begin
        core_cycles(600);
        tready_mode[p] = READY_HIGH;
      end
    join_none
    row_clock[p] += 2;
    send_idle(p, 128);
    send_frame(p, number + 7, 4);
  endtask

  task automatic test_rx_reset();
    regs_t r;
    deadline = 200us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NOISE;
      events_per_row[p] = 4;
      frame_gap[p] = 100;
    end
    stop_traffic = 0;
    fork
      begin
        rx_reset_port(1, 500);
        stop_traffic = 1;
      end
      mini_frames_until_stop(0, 600, 4);
      mini_frames_until_stop(2, 700, 2);
      mini_frames_until_stop(3, 800, 4);
    join
    wait_drain();
    check_all_counters();
    if (last_count[1][FRAMES_BROKEN] != 4)
      fail($sformatf("port 1: FRAMES_BROKEN %0d after four resets", last_count[1][FRAMES_BROKEN]));
    expect_outcome(1, 507, 0, ROW_SKIPPED);
    expect_outcome(1, 507, 1, ROW_OUTPUT);
  endtask

  // core_reset: core_rst_n alone in mid-frame
  task automatic test_core_reset();
    regs_t r;
    logic [31:0] value;
    realtime released;
    realtime read_done;
    logic [31:0] read_value;
    logic [31:0] last_result;
    longint broken_high;
    deadline = 200us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    r.gain = 32'h0000_0a37;
    configure(r);
    commit(0, 1);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS.CORE_RESET not set after start-up");
    reg_write(REG_STATUS, 32'd3);
    reg_expect(REG_STATUS, 32'd0, "STATUS after W1C");
    reg_write(REG_IRQ_EN, 32'd4);
    reg_expect(REG_IRQ_EN, 32'd4, "IRQ_EN with FRAME enabled");

    // Valid words that the reset must zero
    for (int q = 0; q < PORTS; q++)
      for (int w = 0; w < 2 * TILES; w += 11)
        ram_write(q, w + q, {1'b1, 4'($urandom_range(15, 0)), 24'($urandom()), 10'($urandom())});
    for (int q = 0; q < PORTS; q++)
      ram_compare(q, 11 + q);

    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NOISE;
      events_per_row[p] = 4;
      tready_mode[p] = READY_RANDOM;
      tready_percent[p] = 75;
    end
    stop_traffic = 0;
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          mini_frames_until_stop(p, 20 * p + 1, 4);
          jobs--;
        end
      join_none
    end
    // Long row 0 without its short row from here on. The reset must leave every aligner slot
    // empty, whatever tag the slot kept from row 0 before it.
    #3000;
    for (int p = 0; p < PORTS; p++)
      skip_short[p][0] = 1;

    // FRAME is cleared before each reset, so that irq shows a set that the reset makes
    reg_write(REG_STATUS, 32'd4);
    fork
      core_reset_pulse(1);
      begin
        core_cycles(40);
        read_counter(2, ROWS_OUT, read_value);
        read_done = ahb_done_at;
      end
      begin
        core_cycles(200);
        released = $realtime;
      end
    join
    if (read_done <= released)
      fail("a counter read during core_rst_n completed before the reset ended");
    if (read_value != 0)
      fail($sformatf("ROWS_OUT read across core_rst_n is %0d, not reset", read_value));
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS.CORE_RESET not set after core_rst_n");
    reg_write(REG_STATUS, 32'd3);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS.CORE_RESET not cleared by W1C");
    reg_expect(REG_GAIN, r.gain, "GAIN kept over core_rst_n");
    #3000;

    // Counter read racing core_rst_n
    // The pin falls just before the request leaves the hclk side, which sees the reset two
    // cycles later. Three core accesses since the last reset leave the acknowledge toggle
    // high, so a core side that clears it early would answer with the last result
    // (EVENT_ACCEPT) instead of FRAMES_BROKEN as it was before or after the reset.
    reg_write(REG_STATUS, 32'd4);
    read_counter(0, FRAMES, value);
    read_counter(1, EVENT_ACCEPT, last_result);
    broken_high = model[0].count_hi[FRAMES_BROKEN];
    fork
      read_counter(0, FRAMES_BROKEN, read_value);
      begin
        wait (hsel === 1'b1);
        hclk_cycles(2);
        #0.1;
        core_reset_pulse(1, 0);
      end
    join
    if (read_value != 0 && longint'(read_value) > broken_high)
      fail($sformatf("FRAMES_BROKEN read across core_rst_n is %0d, expected 0 to %0d (last result %0d)", read_value,
                     broken_high, last_result));
    #3000;
    stop_traffic = 1;
    wait_jobs();
    wait_drain();
    check_all_counters();
    for (int q = 0; q < PORTS; q++)
      if (last_count[q][FRAMES] == 0)
        fail($sformatf("port %0d: no frame after core_rst_n", q));
    for (int q = 0; q < PORTS; q++)
      for (int w = 0; w < 2 * TILES; w += 11)
        ram_compare(q, w + q);
  endtask

  // ahb_reset: hresetn alone in mid-traffic, transfers in the first cycles after it
  task automatic ahb_first_cycle(bit write_first);
    logic [31:0] data;
    hold_frames = 1;
    core_cycles(48);
    ahb_lock.get();
    ahb_reset_assert();
    check_hreadyout_in_reset(31);
    @(posedge hclk);
    #1;
    hresetn = 1;
    hsel = 1;
    htrans = 2'b10;
    hsize = SIZE_WORD;
    hwrite = write_first;
    haddr = write_first ? REG_IRQ_EN : REG_EVENT;
    @(posedge hclk);
    if (hreadyout !== 1'b1)
      fail("first address phase after hresetn not taken");
    #1;
    hwdata = write_first ? 32'd2 : 32'd0;
    hwrite = !write_first;
    haddr = write_first ? REG_ID : REG_RAM_ADDR;
    for (int phase = 0; phase < 2; phase++) begin
      int guard;
      guard = 0;
      do begin
        @(posedge hclk);
        guard++;
      end while (hreadyout !== 1'b1 && guard < 100);
      if (hresp !== 1'b0)
        fail($sformatf("transfer %0d after hresetn got ERROR", phase));
      if (phase == 0 && !write_first && hrdata !== default_regs().event_cfg)
        fail($sformatf("read in the first cycle after hresetn: EVENT 0x%08h", hrdata));
      if (phase == 1 && write_first && hrdata !== ID_VALUE)
        fail($sformatf("read in the second cycle after hresetn: ID 0x%08h", hrdata));
      #1;
      if (phase == 0) begin
        hwdata = write_first ? 32'd0 : 32'd5;
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
      end
    end
    ahb_lock.put();
    after_ahb_reset();
    if (write_first)
      irq_en_shadow = 2;
    else
      ram_addr_shadow = 5;
    core_cycles(200);
    foreach (model[p])
      model[p].snapshot(to_config(shadow), 0, 1);
    hold_frames = 0;
    if (write_first)
      reg_expect(REG_IRQ_EN, 32'd2, "IRQ_EN written in the first cycle after hresetn");
    else
      reg_expect(REG_RAM_ADDR, 32'd5, "RAM_ADDR written in the second cycle after hresetn");
  endtask

  task automatic test_ahb_reset();
    regs_t r;
    logic [31:0] value;
    deadline = 200us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    configure(r);
    reg_write(REG_IRQ_EN, 32'd7);
    commit(0, 1);
    ram_clear(TILES);
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NOISE;
      events_per_row[p] = 3;
      tready_mode[p] = READY_RANDOM;
      tready_percent[p] = 90;
    end
    stop_traffic = 0;
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          mini_frames_until_stop(p, 30 * p + 2, 2);
          jobs--;
        end
      join_none
    end
    #2500;
    ahb_first_cycle(1);
    value = irq_en_shadow;
    check_defaults();
    reg_expect(REG_IRQ_EN, value, "IRQ_EN");
    if (irq !== 1'b0)
      fail("irq high after hresetn");

    // Accesses that the register map refuses, each without effect
    expect_error(1, REG_GAIN, 3'd0, "byte write");
    expect_error(0, REG_ID, 3'd1, "halfword read");
    expect_error(1, REG_KNEE, 3'd3, "doubleword write");
    expect_error(0, 12'h012, SIZE_WORD, "unaligned read");
    expect_error(1, 12'h016, SIZE_WORD, "unaligned write");
    expect_error(0, 12'h008, SIZE_WORD, "unmapped read");
    expect_error(1, 12'h02C, SIZE_WORD, "unmapped write");
    expect_error(0, 12'h200, SIZE_WORD, "read past the counters");
    expect_error(0, 12'hFFC, SIZE_WORD, "read at the top of the map");
    expect_error(1, REG_ID, SIZE_WORD, "write to ID");
    expect_error(1, count_address(1, FRAMES), SIZE_WORD, "write to a counter");
    expect_error(1, REG_RAM_RDATA_HI, SIZE_WORD, "write to RAM_RDATA_HI");
    foreign_transfer(1, REG_GAIN, 32'h0000_0abc);
    foreign_transfer(1, REG_IRQ_EN, 32'd3);
    foreign_transfer(1, REG_STATUS, 32'd3);
    foreign_transfer(0, count_address(2, ROWS_OUT), 32'd0);
    foreign_transfer(1, REG_COMMIT, 32'h0001_0000);
    reg_expect(REG_IRQ_EN, value, "IRQ_EN after a write to another slave");
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after a write to another slave");
    reg_expect(REG_GAIN, default_regs().gain, "GAIN after refused writes");
    reg_expect(REG_KNEE, default_regs().knee, "KNEE after refused writes");
    reg_expect(REG_ID, ID_VALUE, "ID after a refused write");

    #2500;
    ahb_first_cycle(0);
    check_defaults();
    #2500;
    stop_traffic = 1;
    wait_jobs();
    wait_drain();
    check_all_counters();
  endtask

  // commit: skewed frames with different numbers, three commits
  task automatic commit_port(int p, int first_number, int count);
    for (int f = 0; f < count; f++) begin
      send_idle(p, $urandom_range(300, 20));
      send_frame(p, (first_number + f) & 16'hffff, 2);
    end
  endtask

  task automatic wait_frames(int p, int count);
    while (frames_started[p] < count)
      @(posedge core_clk);
  endtask

  // A commit that meets a start of frame. A snapshot with NOW and the active values waits
  // in every partition when a second one, for frame number + 1, arrives a few cycles from
  // the start of frame number. That frame may apply the first or nothing, and never the
  // second. Each trial moves the start of frame by one word. The window is a single core
  // cycle, which port 2 or 3 meets at 21 to 23 idle words, so eight trials from 18 words
  // cover it with some margin.
  localparam int RACE_LEAD = 18;
  localparam int RACE_TRIALS = 8;

  task automatic commit_race(int trial, int number);
    regs_t next;
    logic [31:0] value;
    int guard;
    commit(0, 1);
    next = random_regs();
    next.motion = 32'd0;
    next.est = shadow.est;
    next.frame = shadow.frame;
    next.gain = shadow.gain ^ 32'h0000_0555;
    configure(next);
    foreach (model[p])
      model[p].snapshot(to_config(next), number + 1, 0);
    @(posedge hclk);
    fork
      reg_write(REG_COMMIT, {15'd0, 1'b0, 16'(number + 1)});
    join_none
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, RACE_LEAD + trial);
          send_frame(p, number, 1);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    guard = 0;
    do begin
      reg_read(REG_COMMIT, value);
      guard++;
    end while (value[0] && guard < 400);
    if (value[0])
      fail("COMMIT stays busy in a race with a start of frame");
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_frame(p, number + 1, 0);
          jobs--;
        end
      join_none
    end
    wait_jobs();
  endtask

  // Frame interrupt: two-row frames with the same numbers on every port, port 0 first
  // and port 3 most of a row time behind, so that its frame n may start after the
  // handler's commit has landed
  localparam int IRQ_FRAMES = 5;
  localparam int IRQ_WAIT = 2000;
  int irq_skew[PORTS] = '{0, 150, 400, 1200};
  int races_met = 0;

  task automatic frame_irq_port(int p, int first_number);
    send_idle(p, irq_skew[p]);
    for (int f = 0; f < IRQ_FRAMES; f++)
      send_frame(p, (first_number + f) & 16'hffff, 2);
  endtask

  task automatic wait_irq(string what, output bit risen);
    int guard;
    guard = 0;
    while (irq !== 1'b1 && guard < IRQ_WAIT) begin
      @(posedge hclk);
      guard++;
    end
    risen = (irq === 1'b1);
    if (!risen)
      fail($sformatf("irq never rises %s", what));
  endtask

  task automatic wait_frame_beat();
    int seen;
    seen = frame_beats;
    wait (frame_beats != seen);
  endtask

  // W1C of FRAME that acts at the given edge after the beat just taken. The transfer
  // drives its address after its first hclk edge, and the write acts two edges later.
  task automatic clear_frame_at(int edge_number);
    hclk_cycles(edge_number - FRAME_SET_FIRST);
    reg_write(REG_STATUS, 32'd4);
  endtask

  // Without an irq the later steps would wait for beats that have passed, so the
  // sequence stops at the first irq that does not come
  task automatic frame_irq_sequence();
    logic [31:0] value;
    int number;
    int guard;
    bit risen;

    // Set by a frame's first beat, cleared by W1C
    wait_irq("with STATUS.FRAME enabled", risen);
    if (!risen)
      return;
    reg_read(REG_STATUS, value);
    if (value[STATUS_FRAME] !== 1'b1)
      fail("STATUS.FRAME not set with irq high");
    reg_write(REG_STATUS, 32'd4);
    @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq stays high after STATUS.FRAME is cleared");

    // W1C at the set's first and second possible edge: one of them meets it
    for (int k = FRAME_SET_FIRST; k <= FRAME_SET_LAST; k++) begin
      frame_irq.race_reset();
      wait_frame_beat();
      clear_frame_at(k);
      hclk_cycles(4);
      reg_read(REG_STATUS, value);
      if (frame_irq.race_met() == 1) begin
        races_met++;
        if (value[STATUS_FRAME] !== 1'b1 || irq !== 1'b1)
          fail($sformatf("W1C at edge %0d cleared the FRAME set at that edge", k));
      end
      reg_write(REG_STATUS, 32'd4);
    end

    // Handler: a new gain from frame n + 1 on, on every port
    wait_frame_beat();
    number = frame_sent[0];
    wait_irq("for the handler", risen);
    if (!risen)
      return;
    reg_read(REG_STATUS, value);
    if (value[STATUS_FRAME] !== 1'b1)
      fail("STATUS.FRAME not set when the handler runs");
    reg_write(REG_STATUS, 32'd4);
    reg_write(REG_GAIN, shadow.gain ^ 32'h0000_0555);
    reg_write(REG_COMMIT, {15'd0, 1'b0, 16'(number + 1)});
    guard = 0;
    do begin
      reg_read(REG_COMMIT, value);
      guard++;
    end while (value[0] && guard < 400);
    if (value[0])
      fail("COMMIT stays busy in the frame interrupt handler");
    for (int p = 0; p < PORTS; p++)
      if (frame_sent[p] == ((number + 1) & 16'hffff))
        fail($sformatf("port %0d: frame %0d started before the handler's commit landed", p, number + 1));
    foreach (model[p])
      model[p].snapshot(to_config(shadow), number + 1, 0);
    handler_gain = shadow.gain;
    handler_frame = (number + 1) & 16'hffff;
  endtask

  task automatic test_commit();
    regs_t r;
    regs_t variant;
    deadline = 200us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NOISE;
      events_per_row[p] = 4;
      tready_mode[p] = READY_RANDOM;
      tready_percent[p] = 85;
      frame_gap[p] = 40;
      frames_started[p] = 0;
    end
    fork
      commit_port(0, 65533, 10);
      commit_port(1, 0, 9);
      commit_port(2, 1, 9);
      commit_port(3, 100, 8);
      begin
        wait_frames(0, 2);
        variant = random_regs();
        variant.motion = 32'd0;
        variant.est = r.est;
        variant.frame = 32'd2;
        configure(variant);
        commit(2, 0);
        wait_frames(1, 4);
        variant = random_regs();
        variant.motion = 32'd0;
        variant.est = r.est;
        configure(variant);
        commit(5, 0);
        variant = random_regs();
        variant.motion = 32'd0;
        variant.est = r.est;
        variant.event_cfg[1:0] = 2'd1;
        configure(variant);
        commit(6, 0);
        wait_frames(2, 6);
        variant = random_regs();
        variant.motion = 32'd0;
        variant.est = r.est;
        commit_pair(variant, 7, 8);
      end
    join
    wait_drain();
    check_all_counters();

    // Frame interrupt, with the W1C races and the handler
    reg_write(REG_STATUS, 32'd7);
    reg_write(REG_IRQ_EN, 32'd4);
    reg_expect(REG_IRQ_EN, 32'd4, "IRQ_EN with FRAME enabled");
    fork
      frame_irq_port(0, 3000);
      frame_irq_port(1, 3000);
      frame_irq_port(2, 3000);
      frame_irq_port(3, 3000);
      frame_irq_sequence();
    join
    wait_drain();
    check_all_counters();
    $display("frame interrupt: %0d of %0d W1C races met the set, handler committed for frame %0d", races_met,
             FRAME_SET_LAST - FRAME_SET_FIRST + 1, handler_frame);
    if (races_met == 0)
      fail("no W1C of STATUS.FRAME met its set");
    for (int q = 0; q < PORTS; q++)
      if (handler_rows[q] == 0)
        fail($sformatf("port %0d: no row of frame %0d checked with the handler's gain", q, handler_frame));

    // Commits racing a start of frame, on rows of 16 words. Every port first takes the
    // configuration registers, so that the first snapshot of each trial holds its values.
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NONE;
      tready_mode[p] = READY_HIGH;
      frame_gap[p] = 8;
      plain_stagger(p, 1);
      short_words[p][0] = 16;
      long_words[p][0] = 16;
    end
    commit(0, 1);
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_frame(p, 4999, 0);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    for (int t = 0; t < RACE_TRIALS; t++)
      commit_race(t, 5000 + 2 * t);
    wait_drain();
    check_all_counters();
  endtask

  // reset_mix: resets together and in turn from a random state, and across a commit
  // Frames of random rows, cut short or overlong, with random events and control words
  task automatic random_traffic(int p);
    logic [31:0] data;
    int length;
    while (!stop_traffic) begin
      send(p, TAG_CONTROL, {OP_FRAME, 12'd0, 16'($urandom())});
      for (int row = $urandom_range(6, 1); row > 0 && !stop_traffic; row--) begin
        data = $urandom();
        send(p, TAG_CONTROL, {4'($urandom_range(3, 2)), 7'd0, data[20:12], 12'($urandom_range(127, 0))});
        length = $urandom_range(520, 0);
        for (int w = 0; w < length && !stop_traffic; w++) begin
          data = $urandom();
          case ($urandom_range(9, 0))
            0: send(p, TAG_EVENT, data);
            1: send(p, TAG_IDLE, 32'd0);
            default: send(p, TAG_PIXELS, data & 32'h00ff_ffff);
          endcase
        end
      end
      if ($urandom_range(1, 0))
        send(p, TAG_CONTROL, {OP_END, 28'd0});
      send_idle(p, $urandom_range(200, 0));
    end
  endtask

  task automatic resets_together();
    int order[6];
    hold_frames = 1;
    stop_traffic = 1;
    #($urandom_range(20, 0) * 1.0);
    foreach (model[p])
      model[p].core_reset_begin();
    fork
      begin
        #($urandom_range(9000, 0) / 1000.0);
        core_reset_age = 0;
        core_reset_active = 1;
        core_rst_n = 0;
        core_cycles(200 + $urandom_range(30, 0));
        #($urandom_range(700, 0) / 1000.0);
        core_rst_n = 1;
        core_reset_active = 0;
      end
      begin
        hclk_cycles($urandom_range(2, 0));
        #1 hresetn = 0;
        hclk_cycles(32 + $urandom_range(8, 0));
        #1 hresetn = 1;
      end
      for (int i = 0; i < PORTS; i++) begin
        automatic int p = i;
        jobs++;
        fork
          begin
            tx[p].delete();
            #($urandom_range(9000, 0) / 1000.0);
            rx_rst_n[p] = 0;
            #(80.0 + $urandom_range(40, 0));
            rx_rst_n[p] = 1;
            jobs--;
          end
        join_none
      end
    join
    wait_jobs();
    after_ahb_reset();
    core_released();
    foreach (model[p]) begin
      reset_monitor(p);
      free_rows[p] = 0;
    end
    core_cycles(400);
    hold_frames = 0;
  endtask

  task automatic one_frame_everywhere(int number);
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 128 + 31 * p);
          send_frame(p, number + p, 2);
          jobs--;
        end
      join_none
    end
    wait_jobs();
  endtask

  task automatic commit_reset_sweep();
    logic [31:0] value;
    int guard;
    regs_t r;
    for (int step = 0; step < 40; step++) begin
      r = random_regs();
      r.motion = 32'd0;
      configure(r);
      reg_write(REG_COMMIT, {15'd0, 1'b1, 16'd0});
      if (step % 4 == 3) begin
        hclk_cycles(step / 4);
        #1 hresetn = 0;
        hclk_cycles(32);
        #1 hresetn = 1;
        after_ahb_reset();
      end else begin
        core_cycles(step);
        #0.2 core_rst_n = 0;
        core_cycles(200);
        #0.2 core_rst_n = 1;
      end
      guard = 0;
      do begin
        reg_read(REG_COMMIT, value);
        guard++;
      end while (value[0] && guard < 400);
      if (value[0])
        fail($sformatf("COMMIT stays busy after a reset %0d cycles into the transfer", step));
    end
    core_released();
    foreach (model[p])
      reset_monitor(p);
    r = random_regs();
    r.motion = 32'd0;
    configure(r);
    commit(0, 1);
    reg_expect(REG_GAIN, r.gain, "GAIN after the sweep");
  endtask

  task automatic test_reset_mix();
    regs_t r;
    int number;
    deadline = 300us;
    start_up();

    // Random start state
    r = random_regs();
    r.frame = 32'($urandom_range(3, 1));
    configure(r);
    commit($urandom_range(65535, 0), $urandom_range(1, 0));
    stop_traffic = 0;
    for (int p = 0; p < PORTS; p++) begin
      model[p].loose_begin();
      free_rows[p] = 1;
      tready_mode[p] = READY_RANDOM;
      tready_percent[p] = $urandom_range(90, 20);
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          random_traffic(p);
          jobs--;
        end
      join_none
    end
    #(1000 + $urandom_range(3000, 0));
    resets_together();
    wait_jobs();
    r = random_regs();
    r.motion = 32'd0;
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      tready_mode[p] = READY_RANDOM;
      tready_percent[p] = 80;
      event_mode[p] = EVENTS_NOISE;
      events_per_row[p] = 3;
      frame_gap[p] = 60;
    end
    number = $urandom_range(65535, 0);
    one_frame_everywhere(number);
    wait_drain();
    check_all_counters();

    // Each reset alone in turn, with traffic running
    stop_traffic = 0;
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          mini_frames_until_stop(p, number + 16 * p + 8, 2);
          jobs--;
        end
      join_none
    end
    #1500;
    core_reset_pulse(1);
    #2000;
    ahb_first_cycle(1);
    #2000;
    stop_traffic = 1;
    wait_jobs();
    wait_port_quiet(2);
    port_reset_pulse(2);
    send_idle(2, 128);
    one_frame_everywhere(number + 100);
    wait_drain();
    check_all_counters();

    // A reset in each cycle of a configuration transfer
    commit_reset_sweep();
    one_frame_everywhere(number + 200);
    wait_drain();
    check_all_counters();
  endtask

  // frame_flood: a flood at once after the start of frame that follows a broken frame
  logic [31:0] flood_before[PORTS][COUNTERS];

  task automatic frame_flood_port(int p, int number);
    int field;
    new_tile_amplitudes(p);
    send_frame_start(p, number);
    send_row(p, 0, 0, row_clock[p] % 512, 0);
    field = (row_clock[p] + 1) % 512;
    send_row(p, 1, 0, field, 1);
    send_row(p, 0, 1, field, 1);
    field = (row_clock[p] + 2) % 512;
    send_row(p, 1, 1, field, 2);
    model[p].loose_begin();
    tready_mode[p] = READY_LOW;
    for (int y = 2; y < 8; y++) begin
      field = (row_clock[p] + y + 1) % 512;
      send_row_start(p, 0, y, field);
      send_row_words(p, 0, y, 0, ROW_WORDS);
      send_row_start(p, 1, y, field);
      send_row_words(p, 1, y, 0, ROW_WORDS);
    end
    row_clock[p] += 9;
    tready_mode[p] = READY_HIGH;
    send_frame_end(p);
    send_idle(p, 16);
    wait_port_quiet(p);
    for (int i = 0; i < COUNTERS; i++)
      read_counter(p, i, flood_before[p][i]);
    model[p].loose_end(1);
    event_mode[p] = EVENTS_NONE;
    send_frame_start(p, number + 1);
    send_flood(p, 1500);
    for (int y = 0; y < 4; y++) begin
      field = (row_clock[p] + y) % 512;
      if (y > 0)
        send_row(p, 1, y - 1, field, y);
      send_row(p, 0, y, field, y);
    end
    send_row(p, 1, 3, (row_clock[p] + 4) % 512, -1);
    row_clock[p] += 5;
    send_frame_end(p);
  endtask

  task automatic test_frame_flood();
    regs_t r;
    deadline = 200us;
    start_up();
    r = random_regs();
    r.knee = {16'd256, 4'd0, 12'd4095};
    r.motion = {15'd0, 9'd0, 7'd0, 1'b1};
    r.event_cfg = {15'd0, 9'd511, 6'd0, 2'd3};
    r.est = {13'd0, 3'd2, 3'd0, 5'd31, 4'd0, 4'd1};
    configure(r);
    commit(0, 1);
    ram_clear(2 * TILES);
    for (int p = 0; p < PORTS; p++) begin
      event_mode[p] = EVENTS_NOISE;
      events_per_row[p] = 4;
    end
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 47 * p);
          frame_flood_port(p, 4000 + p);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
    for (int q = 0; q < PORTS; q++) begin
      for (int i = FIFO_EVENT_DROP; i <= QUEUE_DROP; i++)
        if (last_count[q][i] != flood_before[q][i])
          fail($sformatf("port %0d: %s rose by %0d during the flood", q, counter_name[i], last_count[q][i] - flood_before[q][i]));
      if (last_count[q][EVENT_ACCEPT] - flood_before[q][EVENT_ACCEPT] != 3000)
        fail($sformatf("port %0d: %0d of 3000 flood events accepted", q, last_count[q][EVENT_ACCEPT] - flood_before[q][EVENT_ACCEPT]));
      if (last_count[q][EVENT_APPLY] - flood_before[q][EVENT_APPLY] != 3000)
        fail($sformatf("port %0d: %0d of 3000 flood events applied", q, last_count[q][EVENT_APPLY] - flood_before[q][EVENT_APPLY]));
      if (last_count[q][FRAMES_BROKEN] != 1)
        fail($sformatf("port %0d: FRAMES_BROKEN %0d", q, last_count[q][FRAMES_BROKEN]));
    end
  endtask

  // est_frame: EST changes with a commit for frame 202, written on port 0 once frame 201's
  // tile row 0 is updated, and on port 1 before its frame 201 starts. Port 1 starts four
  // rows behind port 0's row 32, so its tile row 0 ends a few rows after port 0's start
  // of frame 202. Each port's next frame follows at once, so that the update of its last
  // tile row lands after that start of frame. Rows are long rows alone, since the
  // estimator reads only the long pixels.
  localparam logic [31:0] EST_FIRST = {13'd0, 3'd0, 3'd0, 5'd18, 4'd0, 4'd1};
  localparam logic [31:0] EST_NEXT = {13'd0, 3'd1, 3'd0, 5'd20, 4'd0, 4'd7};
  bit second_port_go;

  task automatic send_long_only(int p, int first, int last);
    for (int y = first; y < last; y++)
      send_row(p, 1, y, (row_clock[p] + y) % 512, (y + 1 < last) ? y + 1 : -1);
  endtask

  task automatic est_word_check(int partition, int address, string what);
    logic [38:0] value;
    logic [38:0] expected;
    ram_read(partition, address, value);
    expected = ram[partition].word[address];
    if (!ram[partition].known[address])
      fail($sformatf("est_frame: partition %0d word %0d is not known to the model", partition, address));
    else if (value !== expected)
      fail({$sformatf("est_frame: partition %0d word %0d (%s): valid %0b threshold %0d average %0d frame %0d", partition,
                      address, what, value[38], value[37:34], value[33:10], value[9:0]),
            $sformatf(", expected valid %0b threshold %0d average %0d frame %0d", expected[38], expected[37:34],
                      expected[33:10], expected[9:0])});
  endtask

  task automatic test_est_frame();
    regs_t r;
    deadline = $realtime + 150us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    r.frame = 32'd1;
    r.est = EST_FIRST;
    configure(r);
    commit(0, 1);

    // Frame 200 applies the snapshot on both ports. Its rows are left out, and RAM writes
    // leave what its update would: words of both tile rows valid and from frame 200, so
    // that K shows in the averages. One threshold and averages below 2^22 keep
    // RAM_WDATA_HI unchanged.
    for (int p = 0; p < 2; p++) begin
      send_frame_start(p, 200);
      send_frame_end(p);
    end
    for (int q = 0; q < 2; q++)
      for (int w = 0; w < 2 * TILES; w++)
        ram_write(q, w, {1'b1, 4'd5, 24'($urandom_range(2000000, 0)), 10'd200});

    new_tile_amplitudes(0);
    send_frame_start(0, 201);
    send_long_only(0, 0, 32);

    // An ignored control word ends row 31 in the model, as its 480th word did in the design
    send(0, TAG_CONTROL, 32'd0);
    wait_rows_out(0, 20000, "est_frame: tile row 0 of frame 201 never came out");
    core_cycles(300);
    est_word_check(0, TILES - 1, "tile row 0 of frame 201, before the commit");
    reg_write(REG_EST, EST_NEXT);
    commit(202, 0);

    second_port_go = 0;
    fork
      begin
        send_long_only(0, 32, 36);
        second_port_go = 1;
        send_long_only(0, 36, 64);
        send_frame_end(0);
        new_tile_amplitudes(0);
        send_frame_start(0, 202);
        send_long_only(0, 0, 32);
        send_frame_end(0);
      end
      begin
        wait (second_port_go);
        new_tile_amplitudes(1);
        send_frame_start(1, 201);
        send_long_only(1, 0, 64);
        send_frame_end(1);
        send_frame_start(1, 202);
        send_frame_end(1);
      end
    join
    row_clock[0] += 96;
    row_clock[1] += 64;
    wait_drain();

    // Frame 201 with the first EST on both ports, and frame 202 of port 0 with the next
    for (int w = 0; w < TILES; w++)
      est_word_check(0, w, "tile row 0 of frame 202");
    for (int w = TILES; w < 2 * TILES; w++)
      est_word_check(0, w, "tile row 1 of frame 201");
    for (int w = 0; w < TILES; w++)
      est_word_check(1, w, "tile row 0 of frame 201, after port 0's switch");
    for (int w = TILES; w < 2 * TILES; w++)
      est_word_check(1, w, "tile row 1 of frame 201, after port 1's start of frame 202");
  endtask

  // dispatch_rate: control words at the port's full rate with tready high. Dispatch takes
  // one entry a cycle, whatever its words, so the capture FIFO never fills. First short
  // rows cut after no word, each word ending the row before it, then starts of frame one
  // an rx_clk cycle with events behind them. Port 3's run of cut rows, and the run of
  // starts of frame, are long enough that a dispatch taking two cycles for such entries
  // overflows the FIFO at either core_clk period.
  int cut_run[PORTS] = '{16, 32, 48, 512};
  localparam int FRAME_RUN = 192;

  task automatic cut_run_port(int p, int number);
    int field;
    field = row_clock[p] % 512;
    new_tile_amplitudes(p);
    send_frame_start(p, number);
    send_row(p, 0, 0, field, 0);
    for (int i = 0; i < cut_run[p]; i++)
      send_row_start(p, 0, 8 + i % 56, field);
    send_row(p, 1, 0, (field + 1) % 512, -1);
    row_clock[p] += 2;
    send_frame_end(p);
  endtask

  task automatic frame_run_port(int p, int number);
    for (int i = 0; i < FRAME_RUN; i++) begin
      send_frame_start(p, number + i);
      send_idle(p, 1);
    end
    send_noise_flood(p, 256);
    send_frame_end(p);
  endtask

  // Counters 0 to 2 of every port since the last call
  task automatic check_drops(inout logic [31:0] earlier[PORTS][3], input string behind[PORTS]);
    logic [31:0] value[3];
    for (int q = 0; q < PORTS; q++) begin
      for (int i = 0; i < 3; i++)
        read_counter(q, i, value[i]);
      if (value[FIFO_EVENT_DROP] != earlier[q][FIFO_EVENT_DROP] || value[FIFO_PIXEL_DROP] != earlier[q][FIFO_PIXEL_DROP] ||
          value[FIFO_CTRL_DROP] != earlier[q][FIFO_CTRL_DROP])
        fail($sformatf("dispatch_rate: port %0d dropped %0d events, %0d pixel and %0d control words behind %s", q,
                       value[FIFO_EVENT_DROP] - earlier[q][FIFO_EVENT_DROP],
                       value[FIFO_PIXEL_DROP] - earlier[q][FIFO_PIXEL_DROP],
                       value[FIFO_CTRL_DROP] - earlier[q][FIFO_CTRL_DROP], behind[q]));
      for (int i = 0; i < 3; i++)
        earlier[q][i] = value[i];
    end
  endtask

  task automatic test_dispatch_rate();
    regs_t r;
    logic [31:0] drops[PORTS][3];
    string behind[PORTS];
    deadline = $realtime + 100us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    configure(r);
    commit(0, 1);
    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 13 * p);
          cut_run_port(p, 600 + p);
          jobs--;
        end
      join_none
    end
    wait_jobs();

    // Bounded, since a port that loses a control word never sends long row 0. Such a
    // row is reported once and then no longer waited for.
    for (int p = 0; p < PORTS; p++) begin
      wait_rows_out(p, 8000, $sformatf("dispatch_rate: long row 0 never came out behind %0d start-of-row words",
                                       cut_run[p]));
      if (rows_pending(p))
        model[p].expected.delete();
    end
    core_cycles(200);
    for (int q = 0; q < PORTS; q++) begin
      for (int i = 0; i < 3; i++)
        drops[q][i] = 0;
      behind[q] = $sformatf("%0d start-of-row words", cut_run[q]);
      if (padded_seen[q] != 0)
        fail($sformatf("dispatch_rate: port %0d: long row 0 came out padded behind %s", q, behind[q]));
    end
    check_drops(drops, behind);

    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          send_idle(p, 13 * p);
          frame_run_port(p, 700 + FRAME_RUN * p);
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    for (int q = 0; q < PORTS; q++)
      behind[q] = $sformatf("%0d starts of frame", FRAME_RUN);
    check_drops(drops, behind);
    check_all_counters();
  endtask

  // entry_pairs: row starts and cuts that share a capture FIFO entry with the word before
  // or after them, one case a port. A row start marked early opens an entry, and with no
  // events or idle words between, the stream keeps its pairing from there.
  task automatic test_entry_pairs();
    regs_t r;
    deadline = $realtime + 60us;
    start_up();
    r = random_regs();
    r.motion = 32'd0;
    r.event_cfg = {15'd0, 9'd511, 6'd0, 2'd3};
    r.frame = 32'd1;

    // KNEE.LO 64 and SLOPE 1.0 give every long pixel above 320 a weight of zero, so that
    // such a pixel comes out as its short pixel alone
    r.knee = {16'd256, 4'd0, 12'd64};
    configure(r);
    commit(0, 1);
    for (int p = 0; p < PORTS; p++)
      inserts[p].delete();

    // Port 0: long row 31 is cut 10 words short by the start of long row 32, whose first
    // word shares the entry and waits for the padding. The padding ends tile row 0, so
    // the sum of its last tile must still reach the estimator.
    skip_short[0][32] = 1;
    long_words[0][31] = 470;
    early_row[0] = 32;

    // Port 1: long row 1 starts with an event for its own cell row in the same entry,
    // which the band rule discards. The row is cut 10 words short by long row 2, and a
    // short row start in the next entry cuts row 2 after no word while row 1 is still
    // being padded. That cut waits for the padding, and both rows come out padded.
    early_row[1] = 1;
    inserts[1].push_back('{1, 1, 0, {TAG_EVENT, event_word(954, 1, 1'b1, 0)}});
    skip_short[1][2] = 1;
    long_words[1][1] = 470;
    long_words[1][2] = 0;
    early_short[1] = 3;

    // Port 2: the frame's first long row is cut after no word by short row 1, which an
    // ignored control word ends in the same entry. Row 0 comes out as padding with
    // tuser, and long row 1, right behind the cut, is skipped.
    early_short[2] = 0;
    long_words[2][0] = 0;
    short_words[2][1] = 0;
    inserts[2].push_back('{1, 0, 0, {TAG_CONTROL, 32'd0}});

    // Port 3: short row 4 is cut after 20 words, and the start of long row 3 follows
    // its last word in one entry. Long row 4 must read short pixels up to word 20 and
    // zeros beyond.
    plain_stagger(3, 2);
    short_words[3][4] = 20;
    early_short[3] = 4;

    for (int i = 0; i < PORTS; i++) begin
      automatic int p = i;
      jobs++;
      fork
        begin
          case (p)
            0: send_frame_span(p, 60, 30, 33);
            1: send_frame_span(p, 61, 1, 4);
            2: send_frame(p, 62, 3);
            default: send_frame_span(p, 63, 3, 5);
          endcase
          jobs--;
        end
      join_none
    end
    wait_jobs();
    wait_drain();
    check_all_counters();
    expect_outcome(0, 60, 32, ROW_OUTPUT);
    expect_outcome(1, 61, 2, ROW_OUTPUT);
    expect_outcome(1, 61, 3, ROW_OUTPUT);
    expect_outcome(2, 62, 1, ROW_SKIPPED);
    expect_outcome(2, 62, 2, ROW_OUTPUT);
    for (int i = TILES - 3; i < TILES; i++)
      ram_compare(0, i);

    // plain rows again
    for (int p = 0; p < PORTS; p++) begin
      inserts[p].delete();
      early_row[p] = -1;
      early_short[p] = -1;
      plain_stagger(p, 1);
    end
  endtask

  // Run selection
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "basic": test_basic();
      "stagger": test_stagger();
      "band": test_band();
      "overload": test_overload();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "commit": test_commit();
      "reset_mix": test_reset_mix();
      "forward": test_forward();
      "frame_flood": test_frame_flood();
      "est_frame": test_est_frame();
      "dispatch_rate": test_dispatch_rate();
      "entry_pairs": test_entry_pairs();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // One run may take several tests in turn, joined by +, each from its own start-up
  initial begin
    string names[$];
    int start;
    int errors_before;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == "+") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      errors_before = errors;
      run_test(names[i]);
      if (errors > errors_before)
        $display("test %s: %0d errors", names[i], errors - errors_before);
    end
    finish_run();
  end

endmodule
