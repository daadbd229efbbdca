// Merge lane: blends the long and short pixels of one pixel word a cycle.
// Words wait in a small FIFO and are issued when their motion word has arrived
// and the result queue has room, so the blend pipeline behind the issue stage
// never stalls. The lane latches the configuration at the first word of a frame's
// first row and keeps it for that frame, because dispatch switches at the start
// of frame while older words can still be queued here.
module hdrf_merge_lane (
  input  logic                 clk,
  input  logic                 rst,
  input  hdrf_pkg::lane_cfg_t  cfg,
  // pixel words from dispatch
  input  logic                 in_valid,
  output logic                 in_ready,
  input  hdrf_pkg::lane_word_t in_word,
  // word entering the FIFO, with its tile threshold
  output logic                 entry_valid,
  output hdrf_pkg::lane_word_t entry_word,
  input  logic [3:0]           entry_threshold,
  // motion bank read ports of this lane
  output logic [1:0]           mrd_valid,
  output logic [1:0][7:0]      mrd_addr,
  output logic [1:0]           mrd_clear,
  input  logic [1:0]           mrd_grant,
  input  logic [1:0]           mrd_rvalid,
  input  logic [1:0][31:0]     mrd_rdata,
  output logic                 clear_done,
  // contrast of each issued word
  output logic                 contrast_valid,
  output logic [11:0]          contrast_value,
  output logic [8:0]           contrast_column,
  output logic [6:0]           contrast_tile_row,
  output logic                 contrast_tile_end,
  output logic                 contrast_frame_first,
  input  logic                 contrast_room,
  // results in column order of the lane
  output logic                 result_valid,
  output logic [19:0]          result_hdr0,
  output logic [19:0]          result_hdr1,
  output logic                 result_pad,
  output logic                 result_alone,
  output logic                 result_first,
  output logic                 result_last,
  input  logic                 result_pop
);

  localparam int IN_DEPTH  = 8;
  localparam int RESULT_DEPTH = 4;

  typedef struct packed {
    logic [11:0] long0;
    logic [11:0] long1;
    logic [11:0] short0;
    logic [11:0] short1;
    logic        short_ok;
    logic        pad;
    logic [6:0]  tile_row;
    logic [8:0]  w;
    logic        frame_first;
    logic        tile_end;
    logic [3:0]  threshold;
  } entry_t;

  // input register and ready
  // in_ready promises room two cycles ahead (input register, then FIFO), so it
  // counts the word in the input register and a word taken in this cycle.
  logic                  in_push;
  entry_t                in_entry;
  entry_t                head;
  logic                  fifo_empty;
  logic [3:0]            fifo_count;

  assign in_push = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      entry_valid <= in_push;
      in_ready    <= (5'(fifo_count) + 5'(entry_valid) + 5'(in_push)) <= 5'(IN_DEPTH - 1);
    end
    if (in_push)
      entry_word <= in_word;
  end

  always_comb begin
    in_entry.long0       = entry_word.long0;
    in_entry.long1       = entry_word.long1;
    in_entry.short0      = entry_word.short0;
    in_entry.short1      = entry_word.short1;
    in_entry.short_ok    = entry_word.short_ok;
    in_entry.pad         = entry_word.pad;
    in_entry.tile_row    = entry_word.y[11:5];
    in_entry.w           = entry_word.w;
    in_entry.frame_first = entry_word.frame_first;
    in_entry.tile_end    = entry_word.tile_end;
    in_entry.threshold   = entry_threshold;
  end

  logic issue;

  hdrf_merge_fifo #(.WIDTH($bits(entry_t)), .DEPTH(IN_DEPTH)) u_in_fifo (
    .clk   (clk),
    .rst   (rst),
    .push  (entry_valid),
    .wdata (in_entry),
    .pop   (issue),
    .rdata (head),
    .empty (fifo_empty),
    .full  (),
    .count (fifo_count)
  );

  // motion words
  logic        motion_ready;
  logic [31:0] motion_word;
  logic [3:0]  motion_group;
  logic        group_done;

  hdrf_lane_fetch u_fetch (
    .clk        (clk),
    .rst        (rst),
    .row_start  (entry_valid && entry_word.w[8:2] == '0),
    .row_y      (entry_word.y),
    .word_ready (motion_ready),
    .word       (motion_word),
    .word_group (motion_group),
    .word_done  (group_done),
    .mrd_valid  (mrd_valid),
    .mrd_addr   (mrd_addr),
    .mrd_clear  (mrd_clear),
    .mrd_grant  (mrd_grant),
    .mrd_rvalid (mrd_rvalid),
    .mrd_rdata  (mrd_rdata),
    .clear_done (clear_done)
  );

  // issue
  logic [3:0]          reserved;
  logic                latch_cfg;
  hdrf_pkg::lane_cfg_t cfg_frame;
  hdrf_pkg::lane_cfg_t cfg_now;
  logic [3:0]          motion_count;
  logic signed [12:0]  knee_diff [2];

  assign issue      = !fifo_empty && motion_ready && (reserved < 4'(RESULT_DEPTH)) && contrast_room;
  assign group_done = issue && head.w[4:2] == 3'd7;
  assign latch_cfg  = issue && head.frame_first && head.w[8:2] == '0;
  assign cfg_now    = latch_cfg ? cfg : cfg_frame;
  assign motion_count = motion_word[4*head.w[4:2] +: 4];
  assign knee_diff[0]  = $signed({1'b0, head.long0}) - $signed({1'b0, cfg_now.knee_lo});
  assign knee_diff[1]  = $signed({1'b0, head.long1}) - $signed({1'b0, cfg_now.knee_lo});

  always_ff @(posedge clk) begin
    if (rst)
      cfg_frame <= '0;
    else if (latch_cfg)
      cfg_frame <= cfg;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + 4'(issue) - 4'(result_pop);
  end

  // stage 1 registers
  // Gain and slope are held once for each pixel to halve their fan-out into the
  // partial products.
  logic        r1_valid;
  logic [11:0] r1_long [2];
  logic [11:0] r1_short [2];
  logic [11:0] r1_excess [2];
  logic        r1_motion;
  logic [11:0] r1_gain [2];
  logic [15:0] r1_slope [2];
  logic [8:0]  r1_cap;
  logic [8:0]  r1_cap_room;
  logic        r1_pad;
  logic        r1_alone;
  logic        r1_first;
  logic        r1_last;
  logic [8:0]  r1_w;
  logic [6:0]  r1_tile_row;
  logic        r1_tile_end;
  logic        r1_frame_first;

  always_ff @(posedge clk) begin
    if (rst)
      r1_valid <= 1'b0;
    else
      r1_valid <= issue;
    if (issue) begin
      r1_long[0]     <= head.long0;
      r1_long[1]     <= head.long1;
      r1_short[0]    <= head.short0;
      r1_short[1]    <= head.short1;
      r1_excess[0]   <= knee_diff[0][12] ? '0 : knee_diff[0][11:0];
      r1_excess[1]   <= knee_diff[1][12] ? '0 : knee_diff[1][11:0];
      r1_motion      <= cfg_now.motion_en && (motion_count >= head.threshold);
      r1_gain[0]     <= cfg_now.gain;
      r1_gain[1]     <= cfg_now.gain;
      r1_slope[0]    <= cfg_now.knee_slope;
      r1_slope[1]    <= cfg_now.knee_slope;
      r1_cap         <= cfg_now.motion_cap;
      r1_cap_room    <= cfg_now.motion_cap[8] ? '0 : 9'd256 - {1'b0, cfg_now.motion_cap[7:0]};
      r1_pad         <= head.pad;
      r1_alone       <= !head.short_ok;
      r1_first       <= head.frame_first && head.w == '0;
      r1_last        <= head.w == 9'd479;
      r1_w           <= head.w;
      r1_tile_row    <= head.tile_row;
      r1_tile_end    <= head.tile_end;
      r1_frame_first <= head.frame_first;
    end
  end

  // blend pipeline, stages 2 to 6
  logic [5:2] stage_valid;
  logic       result_push;
  logic [8:0] r2_cap, r3_cap;
  logic [8:0] r2_cap_room, r3_cap_room;
  logic [3:0] flags [6:2];    // pad, alone, first, last

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      result_push    <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:2], r1_valid};
      result_push    <= stage_valid[5];
    end
    r2_cap      <= r1_cap;
    r3_cap      <= r2_cap;
    r2_cap_room <= r1_cap_room;
    r3_cap_room <= r2_cap_room;
    flags[2]    <= {r1_pad, r1_alone, r1_first, r1_last};
    for (int s = 3; s <= 6; s++)
      flags[s] <= flags[s-1];
  end

  logic [19:0] hdr [2];

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    hdrf_lane_blend u_blend (
      .clk         (clk),
      .long_pixel  (r1_long[p]),
      .short_pixel (r1_short[p]),
      .knee_excess (r1_excess[p]),
      .motion      (r1_motion),
      .gain        (r1_gain[p]),
      .slope       (r1_slope[p]),
      .cap         (r3_cap),
      .cap_room    (r3_cap_room),
      .force_long  (flags[5][2]),
      .force_zero  (flags[5][3]),
      .hdr         (hdr[p])
    );
  end

  // result queue
  logic [43:0] result_data;
  logic        result_empty;

  hdrf_merge_fifo #(.WIDTH(44), .DEPTH(RESULT_DEPTH)) u_result_fifo (
    .clk   (clk),
    .rst   (rst),
    .push  (result_push),
    .wdata ({hdr[0], hdr[1], flags[6]}),
    .pop   (result_pop),
    .rdata (result_data),
    .empty (result_empty),
    .full  (),
    .count ()
  );

  assign result_valid = !result_empty;
  assign {result_hdr0, result_hdr1, result_pad, result_alone, result_first, result_last} = result_data;

  // contrast: |l0 - l1| of every word
  always_ff @(posedge clk) begin
    if (rst)
      contrast_valid <= 1'b0;
    else
      contrast_valid <= r1_valid;
    contrast_value       <= (r1_long[0] > r1_long[1]) ? r1_long[0] - r1_long[1] : r1_long[1] - r1_long[0];
    contrast_column      <= r1_w;
    contrast_tile_row    <= r1_tile_row;
    contrast_tile_end    <= r1_tile_end;
    contrast_frame_first <= r1_frame_first;
  end

  // Checks start once the reset has been held for eight cycles, which the
  // random start of the reset registers cannot mimic. Only the checks read
  // these flops, so synthesis removes them.
  logic [2:0] reset_count;
  logic       reset_seen;

  initial begin
    reset_count = '0;
    reset_seen  = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      reset_count <= '0;
    else if (reset_count != 3'd7)
      reset_count <= reset_count + 3'd1;
    if (rst && reset_count == 3'd7)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(entry_valid && fifo_count == 4'(IN_DEPTH))) else $error("hdrf_merge_lane: input FIFO overflow");
      assert (!(issue && motion_group != head.w[8:5])) else $error("hdrf_merge_lane: motion word of another group");
      assert (!(result_pop && result_empty)) else $error("hdrf_merge_lane: result popped from an empty queue");
    end
  end

endmodule
