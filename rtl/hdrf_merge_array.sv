// Merge array: four merge lanes, tile thresholds, contrast sums and the output packer.
// Lane k takes the long pixel words w with w mod 4 = k and returns its results in
// order; the packer reads the lanes round robin to restore column order. The
// estimator link and the AXI4-Stream port are registered here on both sides.
module hdrf_merge_array (
  input  logic                         clk,
  input  logic                         rst,
  input  hdrf_pkg::lane_cfg_t          cfg,
  input  logic [3:0]                   applied_base,
  input  logic [4:0]                   applied_shift,
  input  logic [2:0]                   applied_k,
  input  logic [15:0]                  frame_number,
  input  logic                         frame_start,
  input  logic                         lanes_idle,
  input  logic [3:0]                   lane_valid,
  output logic [3:0]                   lane_ready,
  input  hdrf_pkg::lane_word_t [3:0]   lane_word,
  output logic [7:0]                   mrd_valid,
  output logic [7:0][7:0]              mrd_addr,
  output logic [7:0]                   mrd_clear,
  input  logic [7:0]                   mrd_grant,
  input  logic [7:0]                   mrd_rvalid,
  input  logic [7:0][31:0]             mrd_rdata,
  output logic [3:0]                   clear_done,
  output logic                         row_done,
  output logic [15:0]                  est_frame,
  output logic [3:0]                   est_sum_base,
  output logic [4:0]                   est_sum_shift,
  output logic [2:0]                   est_sum_k,
  output logic                         est_req_valid,
  output logic [6:0]                   est_req_row,
  output logic [3:0]                   est_req_base,
  input  logic                         est_thr_valid,
  input  logic [6:0]                   est_thr_row,
  input  logic [4:0]                   est_thr_tile,
  input  logic [3:0]                   est_thr,
  output logic                         est_sum_valid,
  output logic [6:0]                   est_sum_row,
  output logic [4:0]                   est_sum_tile,
  output logic [20:0]                  est_sum,
  output logic [63:0]                  axis_tdata,
  output logic                         axis_tvalid,
  output logic                         axis_tlast,
  output logic                         axis_tuser,
  input  logic                         axis_tready
);

  logic [3:0]                 entry_valid;
  hdrf_pkg::lane_word_t [3:0] entry_word;
  logic [3:0][3:0]            entry_threshold;
  logic [3:0][6:0]            look_row;
  logic [3:0][4:0]            look_tile;

  logic [3:0]                 contrast_valid;
  logic [3:0][11:0]           contrast_value;
  logic [3:0][8:0]            contrast_column;
  logic [3:0][6:0]            contrast_tile_row;
  logic [3:0]                 contrast_tile_end;
  logic [3:0]                 contrast_frame_first;
  logic [3:0]                 contrast_room;

  logic [3:0]                 result_valid;
  logic [3:0][19:0]           result_hdr0;
  logic [3:0][19:0]           result_hdr1;
  logic [3:0]                 result_pad;
  logic [3:0]                 result_alone;
  logic [3:0]                 result_first;
  logic [3:0]                 result_last;
  logic [3:0]                 result_pop;

  // lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    hdrf_merge_lane u_lane (
      .clk                  (clk),
      .rst                  (rst),
      .cfg                  (cfg),
      .in_valid             (lane_valid[k]),
      .in_ready             (lane_ready[k]),
      .in_word              (lane_word[k]),
      .entry_valid          (entry_valid[k]),
      .entry_word           (entry_word[k]),
      .entry_threshold      (entry_threshold[k]),
      .mrd_valid            (mrd_valid[2*k +: 2]),
      .mrd_addr             (mrd_addr[2*k +: 2]),
      .mrd_clear            (mrd_clear[2*k +: 2]),
      .mrd_grant            (mrd_grant[2*k +: 2]),
      .mrd_rvalid           (mrd_rvalid[2*k +: 2]),
      .mrd_rdata            (mrd_rdata[2*k +: 2]),
      .clear_done           (clear_done[k]),
      .contrast_valid       (contrast_valid[k]),
      .contrast_value       (contrast_value[k]),
      .contrast_column      (contrast_column[k]),
      .contrast_tile_row    (contrast_tile_row[k]),
      .contrast_tile_end    (contrast_tile_end[k]),
      .contrast_frame_first (contrast_frame_first[k]),
      .contrast_room        (contrast_room[k]),
      .result_valid         (result_valid[k]),
      .result_hdr0          (result_hdr0[k]),
      .result_hdr1          (result_hdr1[k]),
      .result_pad           (result_pad[k]),
      .result_alone         (result_alone[k]),
      .result_first         (result_first[k]),
      .result_last          (result_last[k]),
      .result_pop           (result_pop[k])
    );

    assign look_row[k]  = entry_word[k].y[11:5];
    assign look_tile[k] = entry_word[k].w[8:4];
  end

  // thresholds
  logic       lane0_row_start;
  logic       lane0_frame_first;
  logic [3:0] next_base;
  logic [4:0] next_shift;
  logic [2:0] next_k;

  assign lane0_row_start   = entry_valid[0] && entry_word[0].w == '0;
  assign lane0_frame_first = lane0_row_start && entry_word[0].frame_first;

  hdrf_thresholds u_thresholds (
    .clk             (clk),
    .rst             (rst),
    .row_start       (lane0_row_start),
    .row_y           (entry_word[0].y),
    .row_frame_first (entry_word[0].frame_first),
    .frame_start     (frame_start),
    .lanes_idle      (lanes_idle),
    .applied_base    (applied_base),
    .row_base        (next_base),
    .look_row        (look_row),
    .look_tile       (look_tile),
    .look_threshold  (entry_threshold),
    .est_req_valid   (est_req_valid),
    .est_req_row     (est_req_row),
    .est_req_base    (est_req_base),
    .est_thr_valid   (est_thr_valid),
    .est_thr_row     (est_thr_row),
    .est_thr_tile    (est_thr_tile),
    .est_thr         (est_thr)
  );

  // contrast
  hdrf_contrast u_contrast (
    .clk                  (clk),
    .rst                  (rst),
    .contrast_valid       (contrast_valid),
    .contrast_value       (contrast_value),
    .contrast_column      (contrast_column),
    .contrast_tile_row    (contrast_tile_row[0]),
    .contrast_tile_end    (contrast_tile_end[0]),
    .contrast_frame_first (contrast_frame_first[0]),
    .contrast_room        (contrast_room),
    .est_sum_valid        (est_sum_valid),
    .est_sum_row          (est_sum_row),
    .est_sum_tile         (est_sum_tile),
    .est_sum              (est_sum)
  );

  // output
  logic frame_beat;

  hdrf_output_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .result_valid (result_valid),
    .result_hdr0  (result_hdr0),
    .result_hdr1  (result_hdr1),
    .result_pad   (result_pad),
    .result_alone (result_alone),
    .result_first (result_first),
    .result_last  (result_last),
    .result_pop   (result_pop),
    .frame_beat   (frame_beat),
    .axis_tdata   (axis_tdata),
    .axis_tvalid  (axis_tvalid),
    .axis_tlast   (axis_tlast),
    .axis_tuser   (axis_tuser),
    .axis_tready  (axis_tready),
    .row_done     (row_done)
  );

  // frame number and EST of the rows being output
  // est_frame moves to the new frame only when that frame's first beat is packed,
  // after the old frame's last contrast sums have been sent. The EST is taken
  // with the frame number at the frame's first row, where the lanes take their
  // settings too, so the sums of a tile row that ends after the next start of
  // frame still carry their own frame's EST.
  logic [15:0] next_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_frame    <= '0;
      next_base     <= '0;
      next_shift    <= '0;
      next_k        <= '0;
      est_frame     <= '0;
      est_sum_base  <= '0;
      est_sum_shift <= '0;
      est_sum_k     <= '0;
    end else begin
      if (lane0_frame_first) begin
        next_frame <= frame_number;
        next_base  <= applied_base;
        next_shift <= applied_shift;
        next_k     <= applied_k;
      end
      if (frame_beat) begin
        est_frame     <= next_frame;
        est_sum_base  <= next_base;
        est_sum_shift <= next_shift;
        est_sum_k     <= next_k;
      end
    end
  end

endmodule
