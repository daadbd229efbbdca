// Reference model of one quadrant's stream, the estimator RAM and the register map
package hdrf_model;

  localparam int ROW_WORDS = 480;
  localparam int ROW_PIXELS = 960;
  localparam int ROW_BEATS = 320;
  localparam int BAND_SLOTS = 32;
  localparam int TILES = 30;
  localparam int COUNTERS = 13;

  // Stream distance, in words, within which an event may still race a motion read.
  // Events closer than this to a read of their cell row are counted as either seen or not.
  localparam int READ_BEFORE = 96;
  localparam int READ_AFTER = 256;

  localparam longint UNBOUNDED = 64'h7fff_ffff_ffff;

  // A long row is skipped when its start word finds more than PAD_HOLD words of a
  // padding still to be sent. The aligner sends two padding words a core cycle
  // while the lanes have room, and the output takes 1.5 words in each cycle of
  // tready. The bench reports tready in every core cycle, and the model knows the
  // time of each word only to within PAD_SPREAD cycles (bench queue, synchronizer,
  // FIFO entry pairing). The output path takes at most PAD_ROOM words while tready
  // is low. A cut word can wait behind a capture FIFO backlog, for up to PAD_QUEUE
  // cycles of tready with tready high all along and up to PAD_BACKLOG cycles when
  // tready was low within HOLD_REACH cycles before the cut.
  localparam int PAD_HOLD = 16;
  localparam real PAD_SPREAD = 12.0;
  localparam real PAD_QUEUE = 20.0;
  localparam real PAD_BACKLOG = 60.0;
  localparam real PAD_ROOM = 200.0;
  localparam longint HOLD_REACH = 400;

  typedef enum {SKIP_NO, SKIP_YES, SKIP_EITHER} skip_answer_t;

  // A padding that may still run: when its cut was taken, how many words it lacks at
  // least and at most, and the backlog that its cut word may have waited behind
  typedef struct {
    longint cycle;
    longint ready_least;
    longint ready_most;
    longint position;
    int missing_low;
    int missing_high;
    real backlog;
  } padding_t;

  // What became of a long row
  localparam int ROW_OPEN = 0;
  localparam int ROW_OUTPUT = 1;
  localparam int ROW_SKIPPED = 2;

  // Word kinds
  localparam logic [1:0] TAG_IDLE = 2'd0;
  localparam logic [1:0] TAG_EVENT = 2'd1;
  localparam logic [1:0] TAG_PIXELS = 2'd2;
  localparam logic [1:0] TAG_CONTROL = 2'd3;

  localparam logic [3:0] OP_FRAME = 4'd1;
  localparam logic [3:0] OP_SHORT = 4'd2;
  localparam logic [3:0] OP_LONG = 4'd3;
  localparam logic [3:0] OP_END = 4'd4;

  // Counters
  localparam int FIFO_EVENT_DROP = 0;
  localparam int FIFO_PIXEL_DROP = 1;
  localparam int FIFO_CTRL_DROP = 2;
  localparam int QUEUE_DROP = 3;
  localparam int EVENT_ACCEPT = 4;
  localparam int EVENT_APPLY = 5;
  localparam int EVENT_DISCARD = 6;
  localparam int ROWS_OUT = 7;
  localparam int ROWS_PADDED = 8;
  localparam int ALIGN_MISS = 9;
  localparam int FRAMES_BROKEN = 10;
  localparam int FRAMES = 11;
  localparam int BAND_RESET = 12;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_INFO = 12'h004;
  localparam logic [11:0] REG_GAIN = 12'h010;
  localparam logic [11:0] REG_KNEE = 12'h014;
  localparam logic [11:0] REG_MOTION = 12'h018;
  localparam logic [11:0] REG_EVENT = 12'h01C;
  localparam logic [11:0] REG_FRAME = 12'h020;
  localparam logic [11:0] REG_EST = 12'h024;
  localparam logic [11:0] REG_COMMIT = 12'h030;
  localparam logic [11:0] REG_STATUS = 12'h034;
  localparam logic [11:0] REG_IRQ_EN = 12'h038;
  localparam logic [11:0] REG_RAM_ADDR = 12'h040;
  localparam logic [11:0] REG_RAM_WDATA_HI = 12'h044;
  localparam logic [11:0] REG_RAM_DATA = 12'h048;
  localparam logic [11:0] REG_RAM_RDATA_HI = 12'h04C;
  localparam logic [11:0] REG_COUNT = 12'h100;

  // STATUS and IRQ_EN bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_COMMIT_DONE = 1;
  localparam int STATUS_FRAME = 2;

  // STATUS.FRAME is set at the third or fourth hclk edge after the beat on axis0 that
  // carries tuser. A beat in the last three hclk cycles before core_rst_n falls may be
  // lost.
  localparam int FRAME_SET_FIRST = 3;
  localparam int FRAME_SET_LAST = 4;
  localparam int FRAME_LOSS_CYCLES = 3;
  localparam int FRAME_BEATS_IN_FLIGHT = 4;

  localparam logic [31:0] ID_VALUE = 32'h4844_5246;
  localparam logic [31:0] INFO_VALUE = 32'h0000_0044;

  typedef struct {
    logic [31:0] gain;
    logic [31:0] knee;
    logic [31:0] motion;
    logic [31:0] event_cfg;
    logic [31:0] frame;
    logic [31:0] est;
  } regs_t;

  typedef struct {
    int gain;
    int knee_lo;
    int knee_slope;
    bit motion_en;
    int motion_cap;
    int pol_mask;
    int max_age;
    int rows;
    int est_base;
    int est_shift;
    int est_k;
  } config_t;

  function automatic logic [11:0] count_address(int partition, int index);
    return REG_COUNT + 12'(partition * 'h40) + 12'(index * 4);
  endfunction

  function automatic regs_t default_regs();
    regs_t r;
    r.gain = 32'h0000_0100;
    r.knee = {16'd256, 4'd0, 12'd3072};
    r.motion = 32'h0000_0001;
    r.event_cfg = {15'd0, 9'd64, 6'd0, 2'd3};
    r.frame = 32'd34;
    r.est = {13'd0, 3'd2, 3'd0, 5'd12, 4'd0, 4'd4};
    return r;
  endfunction

  // Value that a register holds after a write of data
  function automatic logic [31:0] stored_value(logic [11:0] address, logic [31:0] data);
    logic [5:0] rows;
    case (address)
      REG_GAIN: return data & 32'h0000_0fff;
      REG_KNEE: return data & 32'hffff_0fff;
      REG_MOTION: return data & 32'h0001_ff01;
      REG_EVENT: return data & 32'h0001_ff03;
      REG_FRAME: begin
        rows = data[5:0];
        if (rows == 0)
          rows = 1;
        if (rows > 34)
          rows = 34;
        return {26'd0, rows};
      end
      REG_EST: return data & 32'h0007_1f0f;
      REG_IRQ_EN: return data & 32'h0000_0007;
      REG_RAM_ADDR: return data & 32'h0003_07ff;
      REG_RAM_WDATA_HI: return data & 32'h0000_007f;
      default: return 32'd0;
    endcase
  endfunction

  function automatic config_t to_config(regs_t r);
    config_t c;
    c.gain = int'(r.gain[11:0]);
    c.knee_lo = int'(r.knee[11:0]);
    c.knee_slope = int'(r.knee[31:16]);
    c.motion_en = r.motion[0];
    c.motion_cap = int'(r.motion[16:8]);
    c.pol_mask = int'(r.event_cfg[1:0]);
    c.max_age = int'(r.event_cfg[16:8]);
    c.rows = int'(r.frame[5:0]) * 64;
    c.est_base = int'(r.est[3:0]);
    c.est_shift = int'(r.est[12:8]);
    c.est_k = int'(r.est[18:16]);
    return c;
  endfunction

  // Merge lane
  function automatic int merge_pixel(int long_px, int short_px, bit have_short, bit motion, config_t c);
    longint short_gained;
    longint drop;
    longint weight;
    longint product;
    longint hdr;
    if (!have_short)
      return long_px;
    short_gained = (longint'(short_px) * longint'(c.gain)) >>> 4;
    drop = 0;
    if (long_px > c.knee_lo)
      drop = (longint'(long_px - c.knee_lo) * longint'(c.knee_slope)) >>> 8;
    weight = 256 - ((drop < 256) ? drop : 256);
    if (motion && c.motion_en && weight > c.motion_cap)
      weight = c.motion_cap;
    product = (longint'(long_px) - short_gained) * weight;
    hdr = short_gained + (product >>> 8);
    return int'(hdr & 64'hf_ffff);
  endfunction

  // Estimator word after a tile row with contrast sum total
  function automatic logic [38:0] estimator_update(logic [38:0] word, longint total, int frame, config_t c);
    longint average;
    longint target;
    longint threshold;
    target = total * 8;
    if (word[38] && word[9:0] == 10'((frame - 1) & 1023)) begin
      average = longint'(word[33:10]);
      average = average + ((target - average) >>> c.est_k);
    end else begin
      average = target;
    end
    threshold = longint'(c.est_base) + (average >> c.est_shift);
    if (threshold > 15)
      threshold = 15;
    return {1'b1, 4'(threshold), 24'(average), 10'(frame & 1023)};
  endfunction

  // One partition's estimator RAM as far as the bench knows it
  // What an output shows in a cycle where its valid is low, or while its domain is in
  // reset. ZERO and HOLD are the two rules of the interface document.
  typedef enum {IDLE_ZERO, IDLE_HOLD, IDLE_FREE} idle_rule_t;

  class output_rule;
    string name;
    idle_rule_t idle;
    idle_rule_t in_reset;
    logic [63:0] last;
    bit known;

    function new(string name, idle_rule_t idle, idle_rule_t in_reset);
      this.name = name;
      this.idle = idle;
      this.in_reset = in_reset;
      known = 0;
    endfunction

    // Compare one cycle's value, returning an empty string when it keeps the rule
    function string check(logic [63:0] value, bit valid, bit reset);
      idle_rule_t rule;
      string text;
      text = "";
      rule = reset ? in_reset : valid ? IDLE_FREE : idle;
      if (rule == IDLE_ZERO && value !== 64'd0)
        text = $sformatf("%s is 0x%0h %s, expected 0", name, value, reset ? "in reset" : "while not valid");
      else if (rule == IDLE_HOLD && known && value !== last)
        text = $sformatf("%s changes from 0x%0h to 0x%0h %s", name, last, value,
                         reset ? "in reset" : "while not valid");
      last = value;
      known = 1;
      return text;
    endfunction

    // A cycle that the rules do not cover, such as the first cycles of a reset
    function void skip(logic [63:0] value);
      last = value;
      known = 1;
    endfunction
  endclass

  class estimator_ram;
    logic [38:0] word[2048];
    bit known[2048];
    byte unknown_low[2048];

    function new();
      foreach (known[i]) begin
        known[i] = 0;
        unknown_low[i] = 0;
      end
    endfunction

    // Core reset writes every word to zero
    function void zero();
      foreach (known[i]) begin
        word[i] = 39'd0;
        known[i] = 1;
        unknown_low[i] = 0;
      end
    endfunction

    function void write(int address, logic [38:0] value);
      word[address] = value;
      known[address] = 1;
    endfunction

    // Threshold range that a request returns for one tile
    function void threshold(int address, config_t c, bit late, output byte low, output byte high);
      if (address >= 2048) begin
        low = 0;
        high = 15;
      end else if (known[address]) begin
        low = word[address][38] ? byte'(word[address][37:34]) : byte'(c.est_base);
        high = low;
      end else begin
        low = unknown_low[address];
        high = 15;
        if (c.est_base < low)
          low = byte'(c.est_base);
      end
      if (late)
        high = 15;
    endfunction

    function void update(int tile_row, longint sums[TILES], bit sums_known, int frame, config_t c);
      int address;
      for (int i = 0; i < TILES; i++) begin
        address = tile_row * TILES + i;
        if (address >= 2048)
          continue;
        if (known[address] && sums_known) begin
          word[address] = estimator_update(word[address], sums[i], frame, c);
        end else begin
          known[address] = 0;
          unknown_low[address] = byte'((c.est_base > 15) ? 15 : c.est_base);
        end
      end
    endfunction

    // A tile row that may or may not have been updated
    function void maybe_updated(int tile_row, config_t c);
      int address;
      byte low;
      for (int i = 0; i < TILES; i++) begin
        address = tile_row * TILES + i;
        if (address >= 2048)
          continue;
        low = byte'((c.est_base > 15) ? 15 : c.est_base);
        if (known[address]) begin
          if (word[address][38] && byte'(word[address][37:34]) < low)
            low = byte'(word[address][37:34]);
          if (!word[address][38])
            low = 0;
        end else if (unknown_low[address] < low) begin
          low = unknown_low[address];
        end
        known[address] = 0;
        unknown_low[address] = low;
      end
    endfunction
  endclass

  // One long row as the output must show it
  class expected_row;
    int y;
    int frame;
    bit miss;
    bit tuser;
    bit done;
    int words;
    config_t cfg;

    // Loose rows are checked for framing only. A loose marker stands for any number of
    // rows, up to the next row that carries tuser.
    bit loose;
    bit marker;
    bit marker_first_tuser;
    int marker_rows;

    // A row cut by a port reset keeps an unknown number of its words
    bit cut;
    int cut_most;

    // A row that the model cannot tell skipped or output until the output shows it.
    // A skipped first row of a frame hands tuser to the row after it.
    bit maybe;
    int outcome;
    bit padded_known;
    expected_row tuser_from;

    logic [23:0] long_word[ROW_WORDS];
    logic [11:0] short_px[ROW_PIXELS];
    byte count_low[ROW_WORDS];
    byte count_high[ROW_WORDS];
    byte threshold_low[TILES];
    byte threshold_high[TILES];

    int cell_row;
    bit clearing;
    longint end_position;

    function new();
      done = 0;
      words = 0;
      loose = 0;
      marker = 0;
      marker_first_tuser = 0;
      marker_rows = 0;
      cut = 0;
      cut_most = 0;
      maybe = 0;
      outcome = ROW_OPEN;
      padded_known = 0;
      tuser_from = null;
      end_position = -1;
    endfunction

    function bit tuser_due();
      if (tuser)
        return 1;
      if (tuser_from == null)
        return 0;
      return tuser_from.outcome == ROW_SKIPPED && tuser_from.tuser_due();
    endfunction

    // A band clear or reset that the lanes' reads may meet
    function void forget_counts();
      for (int c = 0; c < ROW_WORDS; c++)
        count_low[c] = 0;
    endfunction

    // An event that the lanes' read may or may not see
    function void may_see(int c);
      if (count_high[c] < 15)
        count_high[c]++;
    endfunction

    // The one or two values that pixel px may take when the row kept real_words words
    function void pixel(int px, int real_words, output int value0, output int value1, output bit padded);
      int w;
      int long_px;
      int tile;
      bit surely;
      bit maybe;
      w = px / 2;
      padded = (w >= real_words);
      if (padded) begin
        value0 = 0;
        value1 = 0;
        return;
      end
      long_px = int'((px % 2) ? long_word[w][23:12] : long_word[w][11:0]);
      if (miss) begin
        value0 = long_px;
        value1 = long_px;
        return;
      end
      tile = px / 32;
      surely = cfg.motion_en && count_low[w] >= threshold_high[tile];
      maybe = cfg.motion_en && count_high[w] >= threshold_low[tile];
      value0 = merge_pixel(long_px, int'(short_px[px]), 1'b1, surely, cfg);
      value1 = merge_pixel(long_px, int'(short_px[px]), 1'b1, maybe, cfg);
    endfunction

    // Compare one beat, returning an empty string when it matches
    function string check_beat(int beat, logic [63:0] data, int real_words);
      int value0;
      int value1;
      bit padded;
      bit any_pad;
      int got;
      int w;
      string text;
      any_pad = 0;
      for (int i = 0; i < 3; i++) begin
        pixel(3 * beat + i, real_words, value0, value1, padded);
        any_pad |= padded;
        got = int'(data[20 * i +: 20]);
        if (got != value0 && got != value1) begin
          w = (3 * beat + i) / 2;
          text = $sformatf("y %0d beat %0d pixel %0d: got %0d, expected %0d", y, beat, 3 * beat + i, got, value0);
          if (value0 != value1)
            text = {text, $sformatf(" or %0d", value1)};
          if (!padded)
            text = {text, $sformatf(" (long %0d, short %0d, count %0d-%0d)",
                                    (3 * beat + i) % 2 ? long_word[w][23:12] : long_word[w][11:0],
                                    short_px[3 * beat + i], count_low[w], count_high[w])};
          return text;
        end
      end
      if (data[60] != any_pad)
        return $sformatf("y %0d beat %0d: padding flag %0b, expected %0b", y, beat, data[60], any_pad);
      if (data[61] != miss)
        return $sformatf("y %0d beat %0d: long-only flag %0b, expected %0b", y, beat, data[61], miss);
      if (data[63:62] != 0)
        return $sformatf("y %0d beat %0d: bits 63:62 are %0d", y, beat, data[63:62]);
      return "";
    endfunction
  endclass

  // One quadrant: what dispatch, the aligner, the band, the lanes and the counters do
  // with the stream that the sensor port carries, in stream order
  class quadrant_model;
    int id;
    estimator_ram ram;

    config_t active;
    config_t pending;
    bit pending_valid;
    int pending_frame;
    bit pending_now;

    // Requests wait while the estimator RAM is zeroed after a core reset, and a
    // threshold that has not arrived reads as 15
    bit thresholds_late;

    longint position;
    bit synced;
    bit ignore;
    bit need_clear;
    bit in_frame;
    bit broken;
    int frame;
    bit first_row;
    bit events_uncertain;

    bit row_active;
    bit row_long;
    bit row_skip;

    // Output record, and the padding that may run under each outcome still open
    longint cycle;
    longint ready_least;
    longint ready_most;
    longint last_low;
    padding_t paddings[$];
    bit band_unsure;
    expected_row tuser_from;
    int outcome_of[string];
    int row_y;
    int row_time;
    int row_words;
    expected_row row;

    bit slot_valid[8];
    int slot_tag[8];
    bit slot_known[8];
    logic [11:0] slot_px[8][ROW_PIXELS];

    int half_rows;
    int head;
    int clearing;
    byte count_low[BAND_SLOTS][ROW_WORDS];
    byte count_high[BAND_SLOTS][ROW_WORDS];
    longint advance_from;
    longint advance_until;
    int advance_row;

    longint recent_position[$];
    int recent_row[$];
    int recent_cell[$];
    bit recent_certain[$];
    expected_row open_rows[$];

    int tile_row_started;
    byte threshold_low[2][TILES];
    byte threshold_high[2][TILES];
    longint sums[TILES];
    bit sums_active;
    bit sums_unknown;

    longint count_lo[COUNTERS];
    longint count_hi[COUNTERS];

    expected_row expected[$];

    function new(int id, estimator_ram ram);
      this.id = id;
      this.ram = ram;
      active = to_config(default_regs());
      pending_valid = 0;
      position = 0;
      cycle = 0;
      ready_least = 0;
      ready_most = 0;
      last_low = -HOLD_REACH - 1;
      foreach (count_lo[i]) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
      clear_core();
    endfunction

    // State that core_rst_n clears
    function void clear_core();
      synced = 0;
      ignore = 0;
      need_clear = 1;
      in_frame = 0;
      broken = 0;
      first_row = 0;
      events_uncertain = 0;
      row_active = 0;
      row_skip = 0;
      paddings.delete();
      band_unsure = 0;
      tuser_from = null;
      row_time = 0;
      row = null;
      for (int s = 0; s < 8; s++) begin
        slot_valid[s] = 0;
        slot_tag[s] = 0;
        slot_known[s] = 1;
      end
      half_rows = active.rows / 2;
      head = 0;
      clearing = -1;
      advance_from = -1;
      advance_until = -1;
      clear_band();
      recent_position.delete();
      recent_row.delete();
      recent_cell.delete();
      recent_certain.delete();
      open_rows.delete();
      tile_row_started = -1;
      for (int t = 0; t < TILES; t++) begin
        sums[t] = 0;
        threshold_low[0][t] = 15;
        threshold_high[0][t] = 15;
        threshold_low[1][t] = 15;
        threshold_high[1][t] = 15;
      end
      sums_active = 0;
      sums_unknown = 0;
      expected.delete();
    endfunction

    function void clear_band();
      for (int s = 0; s < BAND_SLOTS; s++)
        for (int c = 0; c < ROW_WORDS; c++) begin
          count_low[s][c] = 0;
          count_high[s][c] = 0;
        end
    endfunction

    function void count(int index, bit certain = 1);
      if (certain && count_lo[index] != UNBOUNDED)
        count_lo[index]++;
      if (count_hi[index] != UNBOUNDED)
        count_hi[index]++;
    endfunction

    function void counter_unbounded(int index);
      count_hi[index] = UNBOUNDED;
    endfunction

    function void counter_set(int index, longint value);
      count_lo[index] = value;
      count_hi[index] = value;
    endfunction

    function void counter_range(int index, longint low, longint high);
      count_lo[index] = low;
      count_hi[index] = high;
    endfunction

    function bit counter_exact(int index);
      return count_lo[index] == count_hi[index];
    endfunction

    // Configuration
    function void snapshot(config_t c, int frame_number, bit now);
      pending = c;
      pending_frame = frame_number & 16'hffff;
      pending_now = now;
      pending_valid = 1;
    endfunction

    // Resets
    function void core_reset_begin();
      ignore = 1;
    endfunction

    function void core_reset_end(config_t registers);
      foreach (count_lo[i]) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
      pending_valid = 0;
      clear_core();
      ram.zero();
      thresholds_late = 1;
      snapshot(registers, 0, 1);
    endfunction

    // A long row cut by rx_rst_n lacks at least the words not yet sent and at most
    // all of them. Its cut waits for any padding before it to be sent, so that
    // padding's rest is added.
    function void port_reset();
      padding_t reset_padding;
      real most;
      real least;
      int rest;
      if (row_active && row_long && !row_skip) begin
        rest = 0;
        foreach (paddings[i]) begin
          padding_sent(paddings[i], most, least);
          if (paddings[i].missing_high - least > rest)
            rest = int'(paddings[i].missing_high - least);
        end
        reset_padding = new_padding(ROW_WORDS - row_words, ROW_WORDS + rest);
        reset_padding.backlog = PAD_BACKLOG;
        add_padding(reset_padding, row.maybe);
      end
      if (row_active && row_skip) begin
        row_active = 0;
        row_skip = 0;
      end
      if (row_active) begin
        if (row_long) begin
          row.cut = 1;
          row.cut_most = row_words;
          row.words = row_words;
          sums_unknown = 1;
        end else begin
          slot_known[row_y % 8] = 0;
        end
        end_row();
      end
      if (in_frame)
        count(FRAMES_BROKEN);
      in_frame = 0;
      synced = 0;
      need_clear = 1;
      for (int i = FIFO_EVENT_DROP; i <= FIFO_CTRL_DROP; i++)
        counter_set(i, 0);
    endfunction

    // From here on the stream cannot be followed until the next start of frame
    function void loose_begin();
      if (row_skip)
        row_active = 0;
      row_skip = 0;
      if (row_active && row_long) begin
        row.loose = 1;
        row.done = 1;
      end
      row_active = 0;
      row = new();
      row.marker = 1;
      row.loose = 1;
      row.done = 1;
      row.marker_first_tuser = first_row;
      expected.push_back(row);
      row = null;
      foreach (count_hi[i])
        count_hi[i] = UNBOUNDED;
      ignore = 1;
    endfunction

    // A control word lost meanwhile may have cut a long row by any number of words
    // up to a whole row. That padding began before now, so timing it from here
    // only lowers the words that it has sent.
    function void loose_end(bit clear);
      padding_t lost;
      lost = new_padding(0, ROW_WORDS);
      lost.backlog = PAD_BACKLOG;
      paddings.delete();
      paddings.push_back(lost);
      ignore = 0;
      synced = 0;
      if (clear)
        need_clear = 1;
      in_frame = 0;
      for (int s = 0; s < 8; s++)
        slot_known[s] = 0;
      sums_unknown = 1;
    endfunction

    // Band membership of cell row r for a given head and row being cleared
    function bit in_band(int r, int band_head, int band_clearing);
      int distance;
      distance = (r - band_head) % half_rows;
      if (distance < 0)
        distance += half_rows;
      return distance < BAND_SLOTS && r != band_clearing;
    endfunction

    function void prune();
      while (recent_position.size() > 0 && recent_position[0] < position - READ_BEFORE) begin
        void'(recent_position.pop_front());
        void'(recent_row.pop_front());
        void'(recent_cell.pop_front());
        void'(recent_certain.pop_front());
      end
      while (open_rows.size() > 0) begin
        if (open_rows[0].end_position < 0 || open_rows[0].end_position + READ_AFTER >= position)
          break;
        void'(open_rows.pop_front());
      end
    endfunction

    function void put(logic [33:0] word);
      logic [1:0] tag;
      logic [31:0] data;
      tag = word[33:32];
      data = word[31:0];
      position++;
      prune();
      if (ignore) begin
        if (tag == TAG_CONTROL && data[31:28] == OP_LONG)
          note_hidden_long_row(int'(data[11:0]));
        return;
      end
      if (!synced) begin
        if (tag == TAG_CONTROL && data[31:28] == OP_FRAME) begin
          synced = 1;
          start_frame(int'(data[15:0]));
        end
        return;
      end
      case (tag)
        TAG_EVENT: take_event(data);
        TAG_PIXELS: take_pixels(data);
        TAG_CONTROL: take_control(data);
        default: ;
      endcase
    endfunction

    // A start of frame that the model did not follow may have applied the pending
    // snapshot, so either EST may have updated the words
    function void note_hidden_long_row(int y);
      if (y % 32 == 31 || y == active.rows - 1) begin
        ram.maybe_updated(y / 32, active);
        if (pending_valid)
          ram.maybe_updated(y / 32, pending);
      end
    endfunction

    function void take_control(logic [31:0] data);
      if (row_active) begin
        if (row_long && !row_skip)
          add_padding(new_padding(ROW_WORDS - row_words, ROW_WORDS - row_words), row.maybe);
        end_row();
      end
      case (data[31:28])
        OP_FRAME: start_frame(int'(data[15:0]));
        OP_SHORT: start_row(0, int'(data[11:0]), int'(data[20:12]));
        OP_LONG: start_row(1, int'(data[11:0]), int'(data[20:12]));
        OP_END: in_frame = 0;
        default: ;
      endcase
    endfunction

    function void start_frame(int number);
      count(FRAMES);
      frame = number;
      if (pending_valid) begin
        if (pending_now || ((number - pending_frame) & 16'hffff) < 32768) begin
          if (pending.rows != active.rows)
            need_clear = 1;
          active = pending;
          pending_valid = 0;
        end
      end
      if (need_clear) begin
        clear_band();
        head = 0;
        clearing = -1;
        advance_from = -1;
        advance_until = -1;
        foreach (open_rows[i])
          open_rows[i].forget_counts();
        need_clear = 0;
      end
      half_rows = active.rows / 2;
      if (sums_active)
        sums_unknown = 1;
      in_frame = 1;
      broken = 0;
      first_row = 1;
      tuser_from = null;
      fetch(0);
    endfunction

    function void fetch(int tile_row, bit late = 0);
      for (int i = 0; i < TILES; i++)
        ram.threshold(tile_row * TILES + i, active, thresholds_late || late, threshold_low[tile_row % 2][i],
                      threshold_high[tile_row % 2][i]);
    endfunction

    function void start_row(bit is_long, int y, int time_field);
      int slot;
      int tile_row;
      bit frame_first;
      skip_answer_t answer;
      row_active = 1;
      row_long = is_long;
      row_skip = 0;
      row_y = y;
      row_time = time_field;
      row_words = 0;
      slot = y % 8;
      answer = SKIP_NO;
      if (is_long)
        answer = skip_answer();
      if (answer == SKIP_YES) begin
        skip_row(y);
        return;
      end
      if (!is_long) begin
        slot_valid[slot] = 0;
        slot_tag[slot] = y;
        slot_known[slot] = 1;
        for (int px = 0; px < ROW_PIXELS; px++)
          slot_px[slot][px] = 0;
        return;
      end
      row = new();
      row.y = y;
      row.frame = frame;
      row.cfg = active;
      row.tuser = first_row;
      row.tuser_from = tuser_from;
      frame_first = first_row || tuser_from != null;
      first_row = 0;
      tuser_from = null;
      row.miss = !(slot_valid[slot] && slot_tag[slot] == y);
      if (!slot_known[slot])
        row.loose = 1;
      if (!row.miss)
        for (int px = 0; px < ROW_PIXELS; px++)
          row.short_px[px] = slot_px[slot][px];
      // Threshold requests: the first row output in a tile row, or a frame's first
      // row output, starts the tile row and asks for the next one. A frame's first
      // row outside tile row 0 asks for its own tile row first, which arrives while
      // the row's words enter the lanes.
      tile_row = y / 32;
      if (frame_first && tile_row != 0)
        fetch(tile_row, 1);
      for (int i = 0; i < TILES; i++) begin
        row.threshold_low[i] = threshold_low[tile_row % 2][i];
        row.threshold_high[i] = threshold_high[tile_row % 2][i];
      end
      if (tile_row != tile_row_started || frame_first) begin
        tile_row_started = tile_row;
        fetch(tile_row + 1);
      end

      // A row that may be skipped counts as either, and what follows it in the
      // band and in the sums is known only as far as both outcomes agree
      if (answer == SKIP_EITHER) begin
        row.maybe = 1;
        if (row.tuser || row.tuser_from != null)
          tuser_from = row;
        count(ROWS_OUT, 0);
        count(ROWS_PADDED, 0);
        if (row.miss)
          count(ALIGN_MISS, 0);
        sums_unknown = 1;
        read_band(y);
        forget_band();
        band_unsure = 1;
      end else begin
        outcome_of[row_key(frame, y)] = ROW_OUTPUT;
        read_band(y);
        count(ROWS_OUT);
        if (row.miss)
          count(ALIGN_MISS);
      end
      expected.push_back(row);
    endfunction

    function string row_key(int frame_number, int y);
      return $sformatf("%0d/%0d", frame_number, y);
    endfunction

    // A skipped long row reaches neither the aligner nor the band nor the lanes.
    // The next row output in its tile row asks for the next tile row's thresholds.
    function void skip_row(int y);
      row_skip = 1;
      outcome_of[row_key(frame, y)] = ROW_SKIPPED;
      count(ROWS_PADDED);
    endfunction

    // Output record: tready in every core cycle. The output can move in at most
    // ready_most cycles and surely moves in ready_least of them.
    function void output_cycle(bit least, bit most);
      cycle++;
      if (least)
        ready_least++;
      else
        last_low = cycle;
      if (most)
        ready_most++;
    endfunction

    function padding_t new_padding(int missing_low, int missing_high);
      padding_t padding;
      padding.cycle = cycle;
      padding.ready_least = ready_least;
      padding.ready_most = ready_most;
      padding.position = position;
      padding.missing_low = missing_low;
      padding.missing_high = missing_high;
      padding.backlog = (cycle - last_low <= HOLD_REACH) ? PAD_BACKLOG : PAD_QUEUE;
      return padding;
    endfunction

    // A cut by a row that may have been skipped adds an outcome and keeps the others
    function void add_padding(padding_t padding, bit maybe);
      padding_t merged;
      if (!maybe)
        paddings.delete();
      paddings.push_back(padding);
      if (paddings.size() > 4) begin
        merged = padding;
        merged.missing_low = 0;
        merged.missing_high = ROW_WORDS;
        merged.backlog = PAD_BACKLOG;
        paddings.delete();
        paddings.push_back(merged);
      end
    endfunction

    // Words of a padding that the engine has sent by now, at most and at least
    function void padding_sent(padding_t padding, output real most, output real least);
      real cycles;
      cycles = real'(cycle - padding.cycle);
      most = 2.0 * (cycles + PAD_SPREAD - 1.0);
      if (most > PAD_ROOM + 1.5 * (real'(ready_most - padding.ready_most) + PAD_SPREAD))
        most = PAD_ROOM + 1.5 * (real'(ready_most - padding.ready_most) + PAD_SPREAD);
      least = 1.5 * (real'(ready_least - padding.ready_least) - PAD_SPREAD - padding.backlog);
      if (least < 0.0)
        least = 0.0;
    endfunction

    // A start word that is itself the cut word is decided in the cycle after the cut,
    // with the whole padding still to send
    function skip_answer_t padding_answer(padding_t padding);
      real most;
      real least;
      if (padding.position == position) begin
        most = 0.0;
        least = 0.0;
      end else begin
        padding_sent(padding, most, least);
      end
      if (padding.missing_low - most > PAD_HOLD)
        return SKIP_YES;
      if (padding.missing_high - least <= PAD_HOLD)
        return SKIP_NO;
      return SKIP_EITHER;
    endfunction

    function skip_answer_t skip_answer();
      skip_answer_t answer;
      if (paddings.size() == 0)
        return SKIP_NO;
      answer = padding_answer(paddings[0]);
      foreach (paddings[i])
        if (padding_answer(paddings[i]) != answer)
          answer = SKIP_EITHER;
      return answer;
    endfunction

    function void raise_low(int index);
      if (count_lo[index] != UNBOUNDED && count_lo[index] < count_hi[index])
        count_lo[index]++;
    endfunction

    function void lower_high(int index);
      if (count_hi[index] != UNBOUNDED && count_hi[index] > count_lo[index])
        count_hi[index]--;
    endfunction

    // The output shows whether a row that may have been skipped came out
    function void settle(expected_row r, bit came_out);
      r.outcome = came_out ? ROW_OUTPUT : ROW_SKIPPED;
      outcome_of[row_key(r.frame, r.y)] = r.outcome;
      if (came_out) begin
        raise_low(ROWS_OUT);
        if (r.miss)
          raise_low(ALIGN_MISS);
      end else begin
        lower_high(ROWS_OUT);
        if (r.miss)
          lower_high(ALIGN_MISS);
      end
      settle_padded(r);
    endfunction

    // Counter 8 takes a skipped row, and an output row that was cut short
    function void settle_padded(expected_row r);
      if (r.padded_known)
        return;
      if (r.outcome == ROW_SKIPPED || (r.done && r.words < ROW_WORDS)) begin
        raise_low(ROWS_PADDED);
        r.padded_known = 1;
      end else if (r.outcome == ROW_OUTPUT && r.done) begin
        lower_high(ROWS_PADDED);
        r.padded_known = 1;
      end
    endfunction

    // The first beat of a row out settles the rows ahead of it that may have been
    // skipped. A row whose pixels cannot be checked is told by the row behind it.
    function void match_row(logic [63:0] data);
      expected_row head;
      while (expected.size() > 0) begin
        head = expected[0];
        if (!head.maybe || head.outcome != ROW_OPEN)
          break;
        if (shows_row(head, data, expected.size() > 1 ? expected[1] : null)) begin
          settle(head, 1);
          return;
        end
        settle(head, 0);
        void'(expected.pop_front());
      end
    endfunction

    function bit shows_row(expected_row head, logic [63:0] data, expected_row next);
      if (!head.loose && !head.cut)
        return head.check_beat(0, data, head.done ? head.words : ROW_WORDS) == "";
      if (next != null)
        if (!next.marker && !next.loose && !next.cut)
          return next.check_beat(0, data, next.done ? next.words : ROW_WORDS) != "";
      return 1;
    endfunction

    // Rows that may have been skipped and that nothing came out for
    function void settle_unseen();
      while (expected.size() > 0) begin
        if (!expected[expected.size() - 1].maybe || expected[expected.size() - 1].outcome != ROW_OPEN)
          break;
        settle(expected[expected.size() - 1], 0);
        void'(expected.pop_back());
      end
    endfunction

    // Rows still to come, not counting those that may have been skipped
    function bit rows_due();
      foreach (expected[i])
        if (!expected[i].marker && !(expected[i].maybe && expected[i].outcome == ROW_OPEN))
          return 1;
      return 0;
    endfunction

    function bit rows_open();
      foreach (expected[i])
        if (expected[i].maybe && expected[i].outcome == ROW_OPEN)
          return 1;
      return 0;
    endfunction

    // Band contents that only one of two outcomes leaves
    function void forget_band();
      for (int s = 0; s < BAND_SLOTS; s++)
        for (int c = 0; c < ROW_WORDS; c++)
          count_low[s][c] = 0;
      foreach (open_rows[i])
        open_rows[i].forget_counts();
      foreach (recent_certain[i])
        if (recent_certain[i]) begin
          count_lo[EVENT_APPLY]--;
          count(EVENT_DISCARD, 0);
          recent_certain[i] = 0;
        end
    endfunction

    // Motion counts that the lanes read for long row y
    function void read_band(int y);
      int r;
      int slot;
      r = y / 2;
      slot = r % BAND_SLOTS;
      row.cell_row = r;
      row.clearing = y % 2;
      if (row.clearing) begin
        advance_from = -1;
        advance_until = -1;
        // After a row that may have been skipped, the band may be reset here
        if (band_unsure) begin
          if (r == head)
            count(BAND_RESET, 0);
          band_unsure = 0;
        end
        if (r != head) begin
          count(BAND_RESET);
          clear_band();
          foreach (open_rows[i])
            open_rows[i].forget_counts();
          foreach (recent_certain[i])
            if (recent_certain[i]) begin
              count_lo[EVENT_APPLY]--;
              count(EVENT_DISCARD, 0);
              recent_certain[i] = 0;
            end
          head = r;
        end
        clearing = r;
      end
      for (int c = 0; c < ROW_WORDS; c++) begin
        row.count_low[c] = count_low[slot][c];
        row.count_high[c] = count_high[slot][c];
      end
      foreach (recent_position[i]) begin
        if (recent_row[i] != r)
          continue;
        if (row.count_low[recent_cell[i]] > 0)
          row.count_low[recent_cell[i]]--;
        if (row.clearing && recent_certain[i]) begin
          count_lo[EVENT_APPLY]--;
          count(EVENT_DISCARD, 0);
          recent_certain[i] = 0;
        end
      end
      if (row.clearing)
        for (int c = 0; c < ROW_WORDS; c++) begin
          count_low[slot][c] = 0;
          count_high[slot][c] = 0;
        end
      open_rows.push_back(row);
    endfunction

    function void take_pixels(logic [31:0] data);
      int slot;
      int difference;
      if (!row_active || row_words >= ROW_WORDS)
        return;
      if (row_skip) begin
        row_words++;
        return;
      end
      if (!row_long) begin
        slot = row_y % 8;
        slot_px[slot][2 * row_words] = data[11:0];
        slot_px[slot][2 * row_words + 1] = data[23:12];
      end else begin
        row.long_word[row_words] = data[23:0];
        difference = int'(data[11:0]) - int'(data[23:12]);
        if (difference < 0)
          difference = -difference;
        sums[row_words / 16] += difference;
        sums_active = 1;
        if (row.clearing && row_words == 448)
          start_advance();
      end
      row_words++;
    endfunction

    function void start_advance();
      advance_from = position;
      advance_until = UNBOUNDED;
      advance_row = row.cell_row;
    endfunction

    function void end_row();
      int slot;
      int tile_row;
      slot = row_y % 8;
      row_active = 0;
      // A skipped tile row end sends no sums, and the next tile row's first row
      // output overwrites the lanes' partial sums.
      if (row_skip) begin
        row_skip = 0;
        if (row_y % 32 == 31 || row_y == active.rows - 1) begin
          for (int t = 0; t < TILES; t++)
            sums[t] = 0;
          sums_active = 0;
          sums_unknown = 0;
        end
        return;
      end
      if (!row_long) begin
        if (row_words < ROW_WORDS)
          count(ROWS_PADDED);
        slot_valid[slot] = 1;
        return;
      end
      slot_valid[slot] = 0;
      row.words = row_words;
      row.done = 1;
      row.end_position = position;
      if (row.maybe)
        settle_padded(row);
      else if (row_words < ROW_WORDS)
        count(ROWS_PADDED);
      if (row_y % 32 == 31 || row_y == active.rows - 1) begin
        tile_row = row_y / 32;
        // The frame's own EST, also where the design writes the words after the next
        // start of frame has applied a new snapshot
        if (row.maybe)
          ram.maybe_updated(tile_row, active);
        else
          ram.update(tile_row, sums, !sums_unknown, frame, active);
        for (int t = 0; t < TILES; t++)
          sums[t] = 0;
        sums_active = 0;
        sums_unknown = 0;
      end
      if (row.clearing) begin
        if (advance_from < 0)
          start_advance();
        advance_until = position + READ_AFTER;
        head = (row.cell_row + 1) % half_rows;
        clearing = -1;
      end
      row = null;
    endfunction

    // Dispatch's view of an event word
    function void take_event(logic [31:0] data);
      int x;
      int y;
      int age;
      int r;
      int c;
      int slot;
      int other_head;
      int other_clearing;
      bit now_in;
      bit other_in;
      bit certain;
      x = int'(data[31:22]);
      y = int'(data[21:10]);
      count(EVENT_ACCEPT, !events_uncertain);
      if (!active.pol_mask[data[9]]) begin
        count(EVENT_DISCARD, !events_uncertain);
        return;
      end
      age = (row_time - int'(data[8:0])) & 511;
      if (age > active.max_age || x > 959 || y >= active.rows) begin
        count(EVENT_DISCARD, !events_uncertain);
        return;
      end
      r = y / 2;
      c = x / 2;
      slot = r % BAND_SLOTS;
      now_in = in_band(r, head, clearing);
      other_in = now_in;
      if (advance_from >= 0 && position >= advance_from && position <= advance_until) begin
        if (clearing == advance_row) begin
          other_head = (advance_row + 1) % half_rows;
          other_clearing = -1;
        end else begin
          other_head = advance_row;
          other_clearing = advance_row;
        end
        other_in = in_band(r, other_head, other_clearing);
      end
      if (!now_in && !other_in && !band_unsure) begin
        count(EVENT_DISCARD, !events_uncertain);
        return;
      end
      certain = now_in && other_in && !events_uncertain && !band_unsure;
      if (certain && count_low[slot][c] < 15)
        count_low[slot][c]++;
      if (count_high[slot][c] < 15)
        count_high[slot][c]++;
      count(EVENT_APPLY, certain);
      if (!certain)
        count(EVENT_DISCARD, 0);
      foreach (open_rows[i])
        if (open_rows[i].cell_row == r && !open_rows[i].clearing)
          open_rows[i].may_see(c);
      recent_position.push_back(position);
      recent_row.push_back(r);
      recent_cell.push_back(c);
      recent_certain.push_back(certain);
    endfunction
  endclass

  // STATUS.FRAME, IRQ_EN and irq as the register block shows them at each hclk edge.
  // Where the documents leave an edge open, the model keeps every state that the
  // register block may be in, and irq and STATUS reads remove those that they rule out.
  typedef struct packed {
    logic [FRAME_BEATS_IN_FLIGHT-1:0] decided;
    logic met;
    logic irq_part;
    logic earlier;
    logic frame;
  } frame_state_t;

  typedef struct {
    realtime taken;
    int edges;
    bit may_lose;
  } frame_beat_t;

  class frame_interrupt;
    realtime hclk_period;
    frame_state_t states[$];
    frame_state_t kept[$];
    frame_beat_t beats[$];
    logic [2:0] enable;

    // STATUS bits 0 and 1 are followed only as far as irq needs them: whether the bit
    // may read 1, and whether a set may still come
    bit may_be_set[2];
    bit set_open[2];
    bit other_part;

    function new(realtime hclk_period);
      frame_state_t start;
      this.hclk_period = hclk_period;
      start = '0;
      states.push_back(start);
      enable = 3'd0;
      for (int b = 0; b < 2; b++) begin
        may_be_set[b] = 0;
        set_open[b] = 0;
      end
      other_part = 0;
    endfunction

    function void keep(frame_state_t state);
      foreach (kept[i])
        if (kept[i] == state)
          return;
      kept.push_back(state);
    endfunction

    // Beat with tuser taken on axis0. One taken while core_rst_n is already low may be
    // lost too, since the core side is then being cleared.
    function string take_beat(realtime now, bit core_in_reset);
      frame_beat_t beat;
      if (beats.size() >= FRAME_BEATS_IN_FLIGHT)
        return $sformatf("more than %0d frame beats within %0d hclk edges", FRAME_BEATS_IN_FLIGHT, FRAME_SET_LAST);
      beat.taken = now;
      beat.edges = 0;
      beat.may_lose = core_in_reset;
      beats.push_back(beat);
      return "";
    endfunction

    function void core_reset_fall(realtime now);
      foreach (beats[i])
        if (beats[i].taken >= now - FRAME_LOSS_CYCLES * hclk_period)
          beats[i].may_lose = 1;
    endfunction

    function void core_released();
      may_be_set[STATUS_CORE_RESET] = 1;
      set_open[STATUS_CORE_RESET] = 1;
    endfunction

    function void commit_written();
      may_be_set[STATUS_COMMIT_DONE] = 1;
      set_open[STATUS_COMMIT_DONE] = 1;
    endfunction

    // COMMIT reads BUSY = 0, so COMMIT_DONE has been set for every commit written
    function void commit_idle();
      set_open[STATUS_COMMIT_DONE] = 0;
    endfunction

    // One rising edge of hclk. clear holds the bits of a STATUS write that acts at this
    // edge, and enable_write an IRQ_EN write.
    function void hclk_edge(realtime now, bit reset, logic [2:0] clear, bit enable_write, logic [2:0] enable_value);
      frame_state_t choice[$];
      bit choice_set[$];
      frame_state_t state;
      bit other_next;
      int count;
      kept.delete();
      if (reset) begin
        foreach (states[i]) begin
          state = '0;
          state.met = states[i].met;
          state.earlier = states[i].frame;
          keep(state);
        end
        states = kept;
        beats.delete();
        enable = 3'd0;
        other_part = 0;
        for (int b = 0; b < 2; b++)
          may_be_set[b] = set_open[b];
        return;
      end
      other_next = (enable[STATUS_CORE_RESET] && may_be_set[STATUS_CORE_RESET]) ||
                   (enable[STATUS_COMMIT_DONE] && may_be_set[STATUS_COMMIT_DONE]);
      foreach (beats[i])
        if (beats[i].taken < now)
          beats[i].edges++;

      foreach (states[i]) begin
        choice.delete();
        choice_set.delete();
        state = states[i];
        state.irq_part = states[i].frame & enable[STATUS_FRAME];
        state.earlier = states[i].frame;
        choice.push_back(state);
        choice_set.push_back(0);

        // A beat sets FRAME at its first edge of the two, or else at its second, unless
        // it may be lost
        foreach (beats[b]) begin
          count = choice.size();
          for (int c = 0; c < count; c++) begin
            if (choice[c].decided[b])
              continue;
            if (beats[b].edges == FRAME_SET_FIRST) begin
              state = choice[c];
              state.decided[b] = 1;
              choice.push_back(state);
              choice_set.push_back(1);
            end else if (beats[b].edges >= FRAME_SET_LAST) begin
              if (beats[b].may_lose) begin
                state = choice[c];
                state.decided[b] = 1;
                choice.push_back(state);
                choice_set.push_back(choice_set[c]);
              end
              choice[c].decided[b] = 1;
              choice_set[c] = 1;
            end
          end
        end

        // A set wins over a W1C at the same edge
        foreach (choice[c]) begin
          state = choice[c];
          if (clear[STATUS_FRAME]) begin
            state.frame = choice_set[c];
            if (choice_set[c])
              state.met = 1;
          end else begin
            state.frame = state.earlier | choice_set[c];
          end
          keep(state);
        end
      end
      states = kept;

      // Beats past their last edge are decided in every state
      while (beats.size() > 0) begin
        if (beats[0].edges < FRAME_SET_LAST)
          break;
        void'(beats.pop_front());
        kept.delete();
        foreach (states[i]) begin
          state = states[i];
          state.decided = state.decided >> 1;
          keep(state);
        end
        states = kept;
      end

      for (int b = 0; b < 2; b++)
        if (clear[b] && !set_open[b])
          may_be_set[b] = 0;
      if (enable_write)
        enable = enable_value;
      other_part = other_next;
    endfunction

    // After a mismatch, any FRAME history, so that one fault is reported once
    function void forget();
      frame_state_t state;
      kept.delete();
      foreach (states[i])
        for (int v = 0; v < 8; v++) begin
          state = states[i];
          {state.irq_part, state.earlier, state.frame} = 3'(v);
          keep(state);
        end
      states = kept;
    endfunction

    function string values_text(bit irq);
      bit seen[2];
      bit value;
      seen[0] = 0;
      seen[1] = 0;
      foreach (states[i]) begin
        value = irq ? states[i].irq_part : states[i].earlier;
        seen[value] = 1;
      end
      if (irq && other_part)
        seen[1] = 1;
      if (seen[0] && seen[1])
        return "0 or 1";
      return seen[1] ? "1" : "0";
    endfunction

    // irq in the cycle after the last edge
    function string check_irq(logic value);
      string text;
      if (value !== 1'b0 && value !== 1'b1)
        return $sformatf("irq is %b", value);
      kept.delete();
      foreach (states[i])
        if (value == states[i].irq_part || (value && other_part))
          keep(states[i]);
      if (kept.size() > 0) begin
        states = kept;
        return "";
      end
      text = $sformatf("irq is %b, expected %s (IRQ_EN 0x%0h)", value, values_text(1), enable);
      forget();
      return text;
    endfunction

    // A STATUS read that ends at this edge returns STATUS as it stood in its wait state
    function string check_status(logic [31:0] data);
      string text;
      if (data[STATUS_CORE_RESET] === 1'b1)
        set_open[STATUS_CORE_RESET] = 0;
      if (data[31:3] !== 29'd0)
        return $sformatf("STATUS reads 0x%08h, bits 31:3 set", data);
      if (data[STATUS_FRAME] !== 1'b0 && data[STATUS_FRAME] !== 1'b1)
        return $sformatf("STATUS.FRAME reads %b", data[STATUS_FRAME]);
      kept.delete();
      foreach (states[i])
        if (data[STATUS_FRAME] == states[i].earlier)
          keep(states[i]);
      if (kept.size() > 0) begin
        states = kept;
        return "";
      end
      text = $sformatf("STATUS.FRAME reads %b, expected %s", data[STATUS_FRAME], values_text(0));
      forget();
      return text;
    endfunction

    // Whether a W1C of FRAME met a set at one edge: 1 in every state, 0 in none, -1 not
    // yet known
    function int race_met();
      int met;
      met = 0;
      foreach (states[i])
        met += states[i].met;
      if (met == 0)
        return 0;
      return (met == states.size()) ? 1 : -1;
    endfunction

    function void race_reset();
      frame_state_t state;
      kept.delete();
      foreach (states[i]) begin
        state = states[i];
        state.met = 0;
        keep(state);
      end
      states = kept;
    endfunction
  endclass

endpackage
