// Self-checking testbench of the partition hdrf_quad at its own ports
`timescale 1ns/1ps

module hdrf_quad_tb;
  import hdrf_model::*;

  localparam int FRAME_ROWS = 64;
  localparam int TILE_ROWS = 68;

  string counter_name[COUNTERS] = '{"FIFO_EVENT_DROP", "FIFO_PIXEL_DROP", "FIFO_CTRL_DROP", "QUEUE_DROP",
                                    "EVENT_ACCEPT", "EVENT_APPLY", "EVENT_DISCARD", "ROWS_OUT", "ROWS_PADDED",
                                    "ALIGN_MISS", "FRAMES_BROKEN", "FRAMES", "BAND_RESET"};

  // Clocks and resets
  real core_period;
  logic core_clk = 0;
  logic rx_clk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;

  // Partition ports
  logic [31:0] rx_data = '0;
  logic [1:0] rx_tag = TAG_IDLE;
  wire [63:0] axis_tdata;
  wire axis_tvalid;
  wire axis_tlast;
  wire axis_tuser;
  logic axis_tready = 1;
  logic [11:0] cfg_gain;
  logic [11:0] cfg_knee_lo;
  logic [15:0] cfg_knee_slope;
  logic cfg_motion_en;
  logic [8:0] cfg_motion_cap;
  logic [1:0] cfg_pol_mask;
  logic [8:0] cfg_max_age;
  logic [11:0] cfg_rows;
  logic [3:0] cfg_est_base = 4'd4;
  logic [4:0] cfg_est_shift = 5'd12;
  logic [2:0] cfg_est_k = 3'd2;
  logic [15:0] cfg_frame = '0;
  logic cfg_now = 0;
  logic cfg_seq = 0;
  logic [3:0] sts_sel = '0;
  wire [31:0] sts_data;
  wire [15:0] est_frame;
  wire [3:0] est_sum_base;
  wire [4:0] est_sum_shift;
  wire [2:0] est_sum_k;
  wire est_req_valid;
  wire [6:0] est_req_row;
  wire [3:0] est_req_base;
  logic est_thr_valid = 0;
  logic [6:0] est_thr_row = '0;
  logic [4:0] est_thr_tile = '0;
  logic [3:0] est_thr = '0;
  wire est_sum_valid;
  wire [6:0] est_sum_row;
  wire [4:0] est_sum_tile;
  wire [20:0] est_sum;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [14:0] scan_in = '0;
  wire [14:0] scan_out;

  hdrf_quad dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_tag(rx_tag),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tuser(axis_tuser),
    .axis_tready(axis_tready),
    .cfg_gain(cfg_gain),
    .cfg_knee_lo(cfg_knee_lo),
    .cfg_knee_slope(cfg_knee_slope),
    .cfg_motion_en(cfg_motion_en),
    .cfg_motion_cap(cfg_motion_cap),
    .cfg_pol_mask(cfg_pol_mask),
    .cfg_max_age(cfg_max_age),
    .cfg_rows(cfg_rows),
    .cfg_est_base(cfg_est_base),
    .cfg_est_shift(cfg_est_shift),
    .cfg_est_k(cfg_est_k),
    .cfg_frame(cfg_frame),
    .cfg_now(cfg_now),
    .cfg_seq(cfg_seq),
    .sts_sel(sts_sel),
    .sts_data(sts_data),
    .est_frame(est_frame),
    .est_sum_base(est_sum_base),
    .est_sum_shift(est_sum_shift),
    .est_sum_k(est_sum_k),
    .est_req_valid(est_req_valid),
    .est_req_row(est_req_row),
    .est_req_base(est_req_base),
    .est_thr_valid(est_thr_valid),
    .est_thr_row(est_thr_row),
    .est_thr_tile(est_thr_tile),
    .est_thr(est_thr),
    .est_sum_valid(est_sum_valid),
    .est_sum_row(est_sum_row),
    .est_sum_tile(est_sum_tile),
    .est_sum(est_sum),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  int errors = 0;
  realtime deadline = 200us;

  estimator_ram ram;
  quadrant_model model;
  config_t cfg;
  logic [3:0] threshold_table[TILE_ROWS * TILES];
  int requests[$];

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

  initial begin
    #0.17;
    forever #0.625 rx_clk = ~rx_clk;
  end

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Sensor side
  // Each word changes a quarter period after an rx_clk edge, so that it is stable
  // 180 ps either side of the edge that takes it.
  logic [33:0] tx[$];

  always @(rx_clk) begin
    #0.312;
    if (tx.size() > 0)
      {rx_tag, rx_data} = tx.pop_front();
    else
      {rx_tag, rx_data} = {TAG_IDLE, 32'd0};
  end

  // Expected contrast sums, taken from the model as each tile of a tile row's last
  // row is complete, and at the word that cuts such a row short
  typedef struct {
    int tile_row;
    int tile;
    longint sum;
  } sum_t;

  sum_t sums_due[$];
  int requests_due[$];

  function automatic bit in_tile_end_row();
    if (model.ignore || !model.synced || !model.row_active || !model.row_long || model.sums_unknown)
      return 0;
    return model.row_y % 32 == 31 || model.row_y == model.active.rows - 1;
  endfunction

  function automatic void note_sums(int first, int last);
    sum_t due;
    for (int t = first; t <= last; t++) begin
      due.tile_row = model.row_y / 32;
      due.tile = t;
      due.sum = model.sums[t];
      sums_due.push_back(due);
    end
  endfunction

  task automatic send(logic [1:0] tag, logic [31:0] data);
    while (tx.size() >= 6)
      @(posedge core_clk);
    if (tag == TAG_CONTROL && in_tile_end_row())
      note_sums(model.row_words / 16, TILES - 1);
    tx.push_back({tag, data});
    model.put({tag, data});
    if (tag == TAG_PIXELS && in_tile_end_row() && model.row_words % 16 == 0)
      note_sums(model.row_words / 16 - 1, model.row_words / 16 - 1);
  endtask

  task automatic send_idle(int words);
    for (int i = 0; i < words; i++)
      send(TAG_IDLE, 32'd0);
  endtask

  // Stream generation
  int row_clock = 0;
  int events_per_row = 0;
  int long_words[FRAME_ROWS];

  function automatic logic [31:0] event_word(int x, int y, bit polarity, int stamp);
    return {10'(x), 12'(y), polarity, 9'(stamp)};
  endfunction

  // An event for a cell row well ahead of the long row in progress, so that no
  // motion read races it
  function automatic logic [31:0] band_event(int long_y, int time_field);
    int r;
    int column;
    r = (long_y / 2 + $urandom_range(24, 6)) % (cfg.rows / 2);
    column = $urandom_range(15, 0) * 29 % ROW_WORDS;
    return event_word(2 * column + $urandom_range(1, 0), 2 * r + $urandom_range(1, 0), 1'($urandom_range(1, 0)),
                      time_field - $urandom_range(8, 0));
  endfunction

  function automatic logic [31:0] pixel_word(bit is_long, int w);
    int first;
    int second;
    first = $urandom_range(4095, 0);
    second = is_long ? first + $urandom_range(600, 0) - 300 : $urandom_range(4095, 0);
    if (second < 0)
      second = 0;
    if (second > 4095)
      second = 4095;
    return {8'd0, 12'(second), 12'(first)};
  endfunction

  task automatic send_row(bit is_long, int y, int time_field);
    int words;
    words = is_long ? long_words[y] : ROW_WORDS;
    send(TAG_CONTROL, {is_long ? OP_LONG : OP_SHORT, 7'd0, 9'(time_field), 12'(y)});
    for (int w = 0; w < words; w++) begin
      if (events_per_row > 0 && $urandom_range(ROW_WORDS - 1, 0) < events_per_row)
        send(TAG_EVENT, band_event(is_long ? y : y - 1, time_field));
      send(TAG_PIXELS, pixel_word(is_long, w));
    end
  endtask

  // Short row y at row time y, long row y one row time later and first in it
  task automatic send_frame(int number);
    int field;
    for (int a = 0; a < TILE_ROWS * TILES; a++)
      ram.write(a, {1'b1, threshold_table[a], 24'd0, 10'd0});
    requests_due.push_back(0);
    for (int t = 1; t <= cfg.rows / 32; t++)
      requests_due.push_back(t);
    send(TAG_CONTROL, {OP_FRAME, 12'd0, 16'(number)});
    send_idle(16);
    for (int t = 0; t <= cfg.rows; t++) begin
      field = (row_clock + t) % 512;
      if (t > 0)
        send_row(1, t - 1, field);
      if (t < cfg.rows)
        send_row(0, t, field);
    end
    row_clock += cfg.rows + 1;
    send(TAG_CONTROL, {OP_END, 28'd0});
    send_idle(64);
  endtask

  // Configuration, changed with a toggle of cfg_seq as the top does
  function automatic void drive_config(config_t c, int number, bit now);
    cfg_gain = 12'(c.gain);
    cfg_knee_lo = 12'(c.knee_lo);
    cfg_knee_slope = 16'(c.knee_slope);
    cfg_motion_en = c.motion_en;
    cfg_motion_cap = 9'(c.motion_cap);
    cfg_pol_mask = 2'(c.pol_mask);
    cfg_max_age = 9'(c.max_age);
    cfg_rows = 12'(c.rows);
    cfg_frame = 16'(number);
    cfg_now = now;
  endfunction

  task automatic snapshot(config_t c, int number, bit now);
    @(posedge core_clk);
    #0.2;
    drive_config(c, number, now);
    cfg_seq = !cfg_seq;
    model.snapshot(c, number, now);
    cfg = c;
    core_cycles(4);
  endtask

  function automatic config_t random_config();
    config_t c;
    c = to_config(default_regs());
    c.gain = $urandom_range(4095, 16);
    c.knee_lo = $urandom_range(3900, 1500);
    c.knee_slope = $urandom_range(2048, 16);
    c.motion_en = 1;
    c.motion_cap = $urandom_range(200, 0);
    c.pol_mask = 3;
    c.max_age = $urandom_range(100, 16);
    c.rows = FRAME_ROWS;
    c.est_base = 0;
    return c;
  endfunction

  // Estimator side: every request gets its 30 thresholds, one a cycle, from a
  // table that the model's RAM holds too
  always @(posedge core_clk) begin
    if (core_rst_n && est_req_valid === 1'b1) begin
      requests.push_back(int'(est_req_row));
      if (requests_due.size() == 0)
        fail($sformatf("threshold request for tile row %0d where none is expected", est_req_row));
      else if (int'(est_req_row) != requests_due[0])
        fail($sformatf("threshold request for tile row %0d, expected %0d", est_req_row, requests_due[0]));
      if (requests_due.size() > 0)
        void'(requests_due.pop_front());
    end
  end

  initial begin
    int row;
    forever begin
      @(posedge core_clk);
      if (requests.size() == 0 || !core_rst_n)
        continue;
      row = requests.pop_front();
      core_cycles(3);
      for (int t = 0; t < TILES; t++) begin
        #0.2;
        est_thr_valid = 1;
        est_thr_row = 7'(row);
        est_thr_tile = 5'(t);
        est_thr = (row < TILE_ROWS) ? threshold_table[row * TILES + t] : 4'd15;
        @(posedge core_clk);
      end
      #0.2;
      est_thr_valid = 0;
    end
  end

  function automatic void random_thresholds(int low, int high);
    foreach (threshold_table[a])
      threshold_table[a] = 4'($urandom_range(high, low));
  endfunction

  // Contrast sums
  bit reset_window = 1;

  always @(posedge core_clk) begin
    if (est_sum_valid === 1'b1 && !reset_window) begin
      if (sums_due.size() == 0) begin
        fail($sformatf("contrast sum of tile row %0d tile %0d where none is expected", est_sum_row, est_sum_tile));
      end else begin
        if (int'(est_sum_row) != sums_due[0].tile_row || int'(est_sum_tile) != sums_due[0].tile ||
            longint'(est_sum) != sums_due[0].sum)
          fail($sformatf("contrast sum of tile row %0d tile %0d is %0d, expected tile row %0d tile %0d sum %0d",
                         est_sum_row, est_sum_tile, est_sum, sums_due[0].tile_row, sums_due[0].tile,
                         sums_due[0].sum));
        void'(sums_due.pop_front());
      end
    end
  end

  // Output checker
  // A beat is one cycle of tvalid, since tready reports room in the top's FIFO.
  bit monitor_on = 0;
  expected_row current;
  int beat_index = 0;
  int rows_seen = 0;
  int row_errors = 0;
  int ready_low_for = 0;
  int quiet_cycles = 0;

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (ready_low_for >= 4 && axis_tvalid === 1'b1)
        fail($sformatf("beat presented with tready low for %0d cycles", ready_low_for));
      if (axis_tvalid === 1'b1) begin
        take_beat(axis_tdata, axis_tlast, axis_tuser);
      end else if (axis_tvalid !== 1'b0) begin
        fail($sformatf("tvalid is %b", axis_tvalid));
      end
    end

    // The partition may still present beats for a few cycles after tready falls
    if (model != null)
      model.output_cycle(axis_tready, ready_low_for < 4);
    quiet_cycles = (axis_tvalid === 1'b1) ? 0 : quiet_cycles + 1;
    ready_low_for = axis_tready ? 0 : ready_low_for + 1;
  end

  function automatic void take_beat(logic [63:0] data, logic last, logic user);
    string text;
    if (beat_index == 0) begin
      row_errors = 0;
      model.match_row(data);
      if (model.expected.size() == 0) begin
        fail("a row starts where none is expected");
        current = null;
      end else begin
        current = model.expected.pop_front();
        if (user !== current.tuser_due())
          fail($sformatf("row y %0d tuser %b, expected %0b", current.y, user, current.tuser_due()));
      end
    end else if (user !== 1'b0) begin
      fail($sformatf("tuser on beat %0d", beat_index));
    end
    if (last !== (beat_index == ROW_BEATS - 1))
      fail($sformatf("tlast %b on beat %0d", last, beat_index));
    if (current != null) begin
      text = current.check_beat(beat_index, data, current.done ? current.words : ROW_WORDS);
      if (text != "") begin
        if (row_errors == 0)
          fail($sformatf("frame %0d: %s", current.frame, text));
        row_errors++;
      end
    end
    beat_index++;
    if (beat_index == ROW_BEATS) begin
      beat_index = 0;
      rows_seen++;
      current = null;
    end
  endfunction

  // Every output in every cycle, against the rules for cycles without a valid and
  // for a core reset. A reset takes three edges through the partition's reset
  // registers and the output registers, so those edges are left out.
  localparam int RESET_REACH = 4;

  output_rule data_rule = new("axis_tdata", IDLE_ZERO, IDLE_ZERO);
  output_rule last_rule = new("axis_tlast", IDLE_ZERO, IDLE_ZERO);
  output_rule user_rule = new("axis_tuser", IDLE_ZERO, IDLE_ZERO);
  output_rule valid_rule = new("axis_tvalid", IDLE_FREE, IDLE_ZERO);
  output_rule request_rule = new("est_req_row", IDLE_FREE, IDLE_ZERO);
  output_rule request_valid_rule = new("est_req_valid", IDLE_FREE, IDLE_ZERO);
  output_rule sum_row_rule = new("est_sum_row", IDLE_HOLD, IDLE_ZERO);
  output_rule sum_tile_rule = new("est_sum_tile", IDLE_HOLD, IDLE_ZERO);
  output_rule sum_rule = new("est_sum", IDLE_HOLD, IDLE_ZERO);
  output_rule sum_valid_rule = new("est_sum_valid", IDLE_FREE, IDLE_ZERO);
  output_rule frame_rule = new("est_frame", IDLE_FREE, IDLE_ZERO);
  output_rule status_rule = new("sts_data", IDLE_FREE, IDLE_ZERO);
  output_rule scan_rule = new("scan_out", IDLE_ZERO, IDLE_ZERO);
  int core_low_edges = 0;
  bit reset_reached = 0;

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
    reset_reached |= reset;
    skip = !reset_reached || (core_low_edges > 0 && !reset);
    keep_rule(valid_rule, 64'(axis_tvalid), 1'b1, reset, skip);
    keep_rule(data_rule, axis_tdata, axis_tvalid === 1'b1, reset, skip);
    keep_rule(last_rule, 64'(axis_tlast), axis_tvalid === 1'b1, reset, skip);
    keep_rule(user_rule, 64'(axis_tuser), axis_tvalid === 1'b1, reset, skip);
    keep_rule(request_valid_rule, 64'(est_req_valid), 1'b1, reset, skip);
    keep_rule(request_rule, 64'(est_req_row), est_req_valid === 1'b1, reset, skip);
    keep_rule(sum_valid_rule, 64'(est_sum_valid), 1'b1, reset, skip);
    keep_rule(sum_row_rule, 64'(est_sum_row), est_sum_valid === 1'b1, reset, skip);
    keep_rule(sum_tile_rule, 64'(est_sum_tile), est_sum_valid === 1'b1, reset, skip);
    keep_rule(sum_rule, 64'(est_sum), est_sum_valid === 1'b1, reset, skip);
    keep_rule(frame_rule, 64'(est_frame), 1'b1, reset, skip);
    keep_rule(status_rule, 64'(sts_data), 1'b1, reset, skip);
    keep_rule(scan_rule, 64'(scan_out), 1'b0, reset, !reset_reached);
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
  end

  // Output pacing: random, or held low for a number of cycles
  int hold_cycles = 0;
  int ready_percent = 100;

  always @(negedge core_clk)
    if (hold_cycles > 0) begin
      axis_tready = 0;
      hold_cycles--;
    end else begin
      axis_tready = ($urandom_range(99, 0) < ready_percent);
    end

  // Counters
  task automatic read_counter(int index, output logic [31:0] value);
    @(posedge core_clk);
    #0.2;
    sts_sel = 4'(index);
    core_cycles(3);
    #0.1;
    value = sts_data;
  endtask

  task automatic check_counters();
    logic [31:0] value[COUNTERS];
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, value[i]);
      if (longint'(value[i]) < model.count_lo[i] || longint'(value[i]) > model.count_hi[i]) begin
        if (model.count_lo[i] == model.count_hi[i])
          fail($sformatf("%s is %0d, expected %0d", counter_name[i], value[i], model.count_lo[i]));
        else
          fail($sformatf("%s is %0d, expected %0d to %0d", counter_name[i], value[i], model.count_lo[i],
                         model.count_hi[i]));
      end
    end
    if (value[EVENT_ACCEPT] != value[EVENT_APPLY] + value[EVENT_DISCARD] + value[QUEUE_DROP])
      fail($sformatf("EVENT_ACCEPT %0d is not APPLY %0d + DISCARD %0d + QUEUE_DROP %0d", value[EVENT_ACCEPT],
                     value[EVENT_APPLY], value[EVENT_DISCARD], value[QUEUE_DROP]));
    if (value[ROWS_OUT] != rows_seen)
      fail($sformatf("ROWS_OUT %0d, rows seen %0d", value[ROWS_OUT], rows_seen));
  endtask

  // Every row, sum and threshold request that the model expects has come
  task automatic wait_drain();
    for (int i = 0; i < 20000; i++) begin
      if (!model.rows_due() && !(model.rows_open() && quiet_cycles < 600) && beat_index == 0 &&
          sums_due.size() == 0 && requests.size() == 0 && !est_thr_valid)
        break;
      @(posedge core_clk);
    end
    if (quiet_cycles >= 600)
      model.settle_unseen();
    if (model.expected.size() > 0)
      fail($sformatf("%0d rows never came out, the first y %0d", model.expected.size(), model.expected[0].y));
    if (beat_index != 0)
      fail($sformatf("row stops after %0d beats", beat_index));
    if (sums_due.size() > 0)
      fail($sformatf("%0d contrast sums never came", sums_due.size()));
    core_cycles(50);
    if (requests_due.size() > 0)
      fail($sformatf("%0d threshold requests never came, the first for tile row %0d", requests_due.size(),
                     requests_due[0]));
    requests_due.delete();
  endtask

  // Start-up: both resets, then the first snapshot and the quiet time
  task automatic start_up();
    ram = new();
    model = new(0, ram);
    cfg = model.active;
    cfg.est_base = 0;
    cfg.rows = FRAME_ROWS;
    for (int y = 0; y < FRAME_ROWS; y++)
      long_words[y] = ROW_WORDS;
    random_thresholds(0, 15);
    drive_config(cfg, 0, 1);
    core_rst_n = 0;
    rx_rst_n = 0;
    #250;
    rx_rst_n = 1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1;
    model.core_reset_end(cfg);
    model.thresholds_late = 0;
    monitor_on = 1;
    reset_window = 0;
    snapshot(cfg, 0, 1);
    #150;
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.2;
    model.core_reset_begin();
    core_rst_n = 0;
    reset_window = 1;
    core_cycles(8);
    monitor_on = 0;
    current = null;
    beat_index = 0;
    sums_due.delete();
    requests.delete();
    requests_due.delete();
    for (int i = 0; i < 200; i++) begin
      @(posedge core_clk);
      if (axis_tvalid !== 1'b0)
        fail($sformatf("tvalid %b during a core reset", axis_tvalid));
      if (est_req_valid !== 1'b0 || est_sum_valid !== 1'b0)
        fail("estimator link valid during a core reset");
    end
    #0.2;
    core_rst_n = 1;
    model.core_reset_end(cfg);
    model.thresholds_late = 0;

    // The sensor kept sending through the reset, so the capture FIFO may have
    // dropped words while its write side restarted.
    for (int i = FIFO_EVENT_DROP; i <= FIFO_CTRL_DROP; i++)
      model.counter_unbounded(i);
    rows_seen = 0;
    monitor_on = 1;
    core_cycles(4);
    reset_window = 0;
    snapshot(cfg, 0, 1);
  endtask

  task automatic port_reset_pulse();
    tx.delete();
    rx_rst_n = 0;
    model.port_reset();
    #80;
    rx_rst_n = 1;
    send_idle(160);
  endtask

  // Tests
  task automatic test_stream();
    config_t c;
    ready_percent = 80;
    send_frame(16'h0010);
    c = random_config();
    snapshot(c, 16'h0012, 0);
    events_per_row = 12;
    send_frame(16'h0011);
    send_frame(16'h0012);
    wait_drain();
    check_counters();
  endtask

  // tready held low from the start of chosen long rows, so that pixel words stall at
  // tile ends, at row starts and at the frame's last row
  task automatic test_stall();
    int rows[$] = '{0, 1, 30, 31, 32, 62, 63};
    ready_percent = 100;
    fork
      begin
        foreach (rows[i]) begin
          while (!(model.row_active && model.row_long && model.row_y == rows[i] && model.row_words >= 8 * i))
            @(posedge core_clk);
          hold_cycles = 76 + 2 * i;
          while (hold_cycles > 0)
            @(posedge core_clk);
        end
      end
      send_frame(16'h0100);
    join
    events_per_row = 8;
    ready_percent = 75;
    send_frame(16'h0101);
    wait_drain();
    check_counters();
  endtask

  task automatic test_reset();
    config_t c;
    c = random_config();
    snapshot(c, 0, 1);
    ready_percent = 90;
    events_per_row = 6;
    fork
      send_frame(16'h0200);
      begin
        while (!(model.row_active && model.row_long && model.row_y == 20))
          @(posedge core_clk);
        core_reset_pulse();
      end
    join
    send_idle(64);
    send_frame(16'h0201);
    wait_drain();
    check_counters();
    port_reset_pulse();
    for (int y = 0; y < FRAME_ROWS; y++)
      long_words[y] = (y % 5 == 3) ? $urandom_range(470, 1) : ROW_WORDS;
    send_frame(16'h0202);
    wait_drain();
    check_counters();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_up();
    case (test_name)
      "stream": test_stream();
      "stall": test_stall();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d rows out", rows_seen);
    finish_run();
  end

endmodule
