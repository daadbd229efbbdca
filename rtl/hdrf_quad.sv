// Quadrant partition with capture, dispatch, aligner, event banks and merge lanes
module hdrf_quad #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [1:0]  rx_tag,
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  output logic        axis_tuser,
  input  logic        axis_tready,
  input  logic [11:0] cfg_gain,
  input  logic [11:0] cfg_knee_lo,
  input  logic [15:0] cfg_knee_slope,
  input  logic        cfg_motion_en,
  input  logic [8:0]  cfg_motion_cap,
  input  logic [1:0]  cfg_pol_mask,
  input  logic [8:0]  cfg_max_age,
  input  logic [11:0] cfg_rows,
  input  logic [3:0]  cfg_est_base,
  input  logic [4:0]  cfg_est_shift,
  input  logic [2:0]  cfg_est_k,
  input  logic [15:0] cfg_frame,
  input  logic        cfg_now,
  input  logic        cfg_seq,
  input  logic [3:0]  sts_sel,
  output logic [31:0] sts_data,
  output logic [15:0] est_frame,
  output logic [3:0]  est_sum_base,
  output logic [4:0]  est_sum_shift,
  output logic [2:0]  est_sum_k,
  output logic        est_req_valid,
  output logic [6:0]  est_req_row,
  output logic [3:0]  est_req_base,
  input  logic        est_thr_valid,
  input  logic [6:0]  est_thr_row,
  input  logic [4:0]  est_thr_tile,
  input  logic [3:0]  est_thr,
  output logic        est_sum_valid,
  output logic [6:0]  est_sum_row,
  output logic [4:0]  est_sum_tile,
  output logic [20:0] est_sum,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [14:0] scan_in,
  output logic [14:0] scan_out
);

  // The band layout and the macro count hold for four lanes only.
  if (LANES != 4) begin : g_lanes_check
    $error("hdrf_quad supports LANES = 4 only");
  end

  // chains are stitched by the flow
  assign scan_out = '0;

  // Core reset, already synchronous, registered at the boundary and then
  // copied once for each unit, because a single flop cannot drive every
  // synchronous reset in the partition within a cycle.
  logic core_rst;
  logic rst_capture;
  logic rst_dispatch;
  logic rst_aligner;
  logic rst_band;
  logic rst_router;
  logic rst_lanes;

  always_ff @(posedge core_clk) begin
    core_rst     <= !core_rst_n;
    rst_capture  <= core_rst;
    rst_dispatch <= core_rst;
    rst_aligner  <= core_rst;
    rst_band     <= core_rst;
    rst_router   <= core_rst;
    rst_lanes    <= core_rst;
  end

  // ---------------------------------------------------------------------------
  // capture

  logic        rd_valid;
  logic        rd_ready;
  logic [68:0] rd_entry;
  logic        port_reset;
  logic [31:0] event_drops;
  logic [31:0] pixel_drops;
  logic [31:0] control_drops;

  hdrf_rx_port u_rx_port (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_tag        (rx_tag),
    .core_clk      (core_clk),
    .core_rst      (rst_capture),
    .test_mode     (test_mode),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_entry      (rd_entry),
    .port_reset    (port_reset),
    .event_drops   (event_drops),
    .pixel_drops   (pixel_drops),
    .control_drops (control_drops)
  );

  // ---------------------------------------------------------------------------
  // configuration

  logic                pending_valid;
  logic                pending_now;
  logic [15:0]         pending_frame;
  logic                pending_update;
  logic [15:0]         arriving_frame;
  logic                arriving_now;
  logic [11:0]         arriving_rows;
  logic [1:0]          pending_pol_mask;
  logic [8:0]          pending_max_age;
  logic [11:0]         pending_rows;
  logic                cfg_apply;
  logic [1:0]          active_pol_mask;
  logic [8:0]          active_max_age;
  logic [11:0]         active_rows;
  hdrf_pkg::lane_cfg_t lane_cfg;
  logic [3:0]          active_est_base;
  logic [4:0]          active_est_shift;
  logic [2:0]          active_est_k;

  hdrf_quad_config u_config (
    .clk              (core_clk),
    .rst              (rst_capture),
    .cfg_gain         (cfg_gain),
    .cfg_knee_lo      (cfg_knee_lo),
    .cfg_knee_slope   (cfg_knee_slope),
    .cfg_motion_en    (cfg_motion_en),
    .cfg_motion_cap   (cfg_motion_cap),
    .cfg_pol_mask     (cfg_pol_mask),
    .cfg_max_age      (cfg_max_age),
    .cfg_rows         (cfg_rows),
    .cfg_est_base     (cfg_est_base),
    .cfg_est_shift    (cfg_est_shift),
    .cfg_est_k        (cfg_est_k),
    .cfg_frame        (cfg_frame),
    .cfg_now          (cfg_now),
    .cfg_seq          (cfg_seq),
    .pending_valid    (pending_valid),
    .pending_now      (pending_now),
    .pending_frame    (pending_frame),
    .pending_update   (pending_update),
    .arriving_frame   (arriving_frame),
    .arriving_now     (arriving_now),
    .arriving_rows    (arriving_rows),
    .pending_pol_mask (pending_pol_mask),
    .pending_max_age  (pending_max_age),
    .pending_rows     (pending_rows),
    .apply            (cfg_apply),
    .active_pol_mask  (active_pol_mask),
    .active_max_age   (active_max_age),
    .active_rows      (active_rows),
    .lane_cfg         (lane_cfg),
    .active_est_base  (active_est_base),
    .active_est_shift (active_est_shift),
    .active_est_k     (active_est_k)
  );

  // ---------------------------------------------------------------------------
  // dispatch

  logic [10:0]       band_head;
  logic              band_clearing;
  logic [10:0]       band_clear_row;
  logic [31:0][5:0]  band_epoch;
  logic [31:0]       band_gen;
  logic              band_busy;
  logic              band_row_start;
  logic              band_row_reset;
  logic [10:0]       band_row;
  logic              band_sof_clear;
  logic              lane_space;
  logic [1:0]        pix_valid;
  logic [1:0][23:0]  pix_data;
  logic [1:0][8:0]   pix_w;
  logic              pix_long;
  logic [11:0]       pix_y;
  logic              pix_first;
  logic              pix_tile_end;
  logic [1:0]        cmd_valid;
  logic [1:0]        cmd_long;
  logic [1:0][11:0]  cmd_y;
  logic              cmd_before;
  logic              cmd_ended;
  logic              cut_valid;
  logic              cut_long;
  logic [8:0]        cut_count;
  logic              pad_busy;
  logic              pad_long;
  logic [1:0]        push_valid;
  logic [1:0][2:0]   push_bank;
  logic [1:0][11:0]  push_entry;
  logic [15:0]       frame_number;
  logic [1:0]        event_accept;
  logic [1:0]        rule_discard;
  logic [1:0]        row_padded;
  logic              frame_broken;
  logic [1:0]        frame_taken;

  hdrf_dispatch u_dispatch (
    .clk              (core_clk),
    .rst              (rst_dispatch),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_entry         (rd_entry),
    .port_reset       (port_reset),
    .pending_valid    (pending_valid),
    .pending_now      (pending_now),
    .pending_frame    (pending_frame),
    .pending_update   (pending_update),
    .arriving_frame   (arriving_frame),
    .arriving_now     (arriving_now),
    .arriving_rows    (arriving_rows),
    .pending_pol_mask (pending_pol_mask),
    .pending_max_age  (pending_max_age),
    .pending_rows     (pending_rows),
    .active_pol_mask  (active_pol_mask),
    .active_max_age   (active_max_age),
    .active_rows      (active_rows),
    .cfg_apply        (cfg_apply),
    .band_head        (band_head),
    .band_clearing    (band_clearing),
    .band_clear_row   (band_clear_row),
    .band_epoch       (band_epoch),
    .band_gen         (band_gen),
    .band_busy        (band_busy),
    .band_row_start   (band_row_start),
    .band_row_reset   (band_row_reset),
    .band_row         (band_row),
    .band_sof_clear   (band_sof_clear),
    .lane_space       (lane_space),
    .pad_busy         (pad_busy),
    .pad_long         (pad_long),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_w            (pix_w),
    .pix_long         (pix_long),
    .pix_y            (pix_y),
    .pix_first        (pix_first),
    .pix_tile_end     (pix_tile_end),
    .cmd_valid        (cmd_valid),
    .cmd_long         (cmd_long),
    .cmd_y            (cmd_y),
    .cmd_before       (cmd_before),
    .cmd_ended        (cmd_ended),
    .cut_valid        (cut_valid),
    .cut_long         (cut_long),
    .cut_count        (cut_count),
    .push_valid       (push_valid),
    .push_bank        (push_bank),
    .push_entry       (push_entry),
    .frame_number     (frame_number),
    .event_accept     (event_accept),
    .event_discard    (rule_discard),
    .row_padded       (row_padded),
    .frame_broken     (frame_broken),
    .frame_taken      (frame_taken)
  );

  // ---------------------------------------------------------------------------
  // aligner

  logic [3:0]                 lane_valid;
  logic [3:0]                 lane_ready;
  hdrf_pkg::lane_word_t [3:0] lane_word;
  logic                       align_miss;
  logic                       lanes_idle;

  hdrf_aligner u_aligner (
    .clk          (core_clk),
    .rst          (rst_aligner),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_w        (pix_w),
    .pix_long     (pix_long),
    .pix_y        (pix_y),
    .pix_first    (pix_first),
    .pix_tile_end (pix_tile_end),
    .cmd_valid    (cmd_valid),
    .cmd_long     (cmd_long),
    .cmd_y        (cmd_y),
    .cmd_before   (cmd_before),
    .cmd_ended    (cmd_ended),
    .cut_valid    (cut_valid),
    .cut_long     (cut_long),
    .cut_count    (cut_count),
    .lane_space   (lane_space),
    .pad_busy     (pad_busy),
    .pad_long     (pad_long),
    .lanes_idle   (lanes_idle),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_word    (lane_word),
    .align_miss   (align_miss)
  );

  // ---------------------------------------------------------------------------
  // motion band

  logic              band_flush;
  logic              band_flag_clear;
  logic              router_idle;
  logic              band_reset;
  logic [3:0]        clear_done;
  logic [7:0]        mrd_valid;
  logic [7:0][7:0]   mrd_addr;
  logic [7:0]        mrd_clear;
  logic [7:0]        mrd_grant;
  logic [7:0]        mrd_rvalid;
  logic [7:0][31:0]  mrd_rdata;
  logic [1:0]        queue_drops;
  logic [3:0]        event_apply;
  logic [6:0]        bank_discard;

  hdrf_band_control u_band_control (
    .clk         (core_clk),
    .rst         (rst_band),
    .rows        (active_rows),
    .row_start   (band_row_start),
    .row_reset   (band_row_reset),
    .row         (band_row),
    .sof_clear   (band_sof_clear),
    .clear_done  (clear_done),
    .router_idle (router_idle),
    .flush       (band_flush),
    .flag_clear  (band_flag_clear),
    .busy        (band_busy),
    .head        (band_head),
    .clearing    (band_clearing),
    .clear_row   (band_clear_row),
    .epoch       (band_epoch),
    .gen         (band_gen),
    .band_reset  (band_reset)
  );

  hdrf_evt_router u_router (
    .clk         (core_clk),
    .rst         (rst_router),
    .push_valid  (push_valid),
    .push_bank   (push_bank),
    .push_entry  (push_entry),
    .flush       (band_flush),
    .flag_clear  (band_flag_clear),
    .band_clearing (band_clearing),
    .idle        (router_idle),
    .mrd_valid   (mrd_valid),
    .mrd_addr    (mrd_addr),
    .mrd_clear   (mrd_clear),
    .mrd_grant   (mrd_grant),
    .mrd_rvalid  (mrd_rvalid),
    .mrd_rdata   (mrd_rdata),
    .queue_drops (queue_drops),
    .applied     (event_apply),
    .discarded   (bank_discard)
  );

  // ---------------------------------------------------------------------------
  // merge lanes, contrast sums and output

  logic row_done;

  hdrf_merge_array u_merge_array (
    .clk           (core_clk),
    .rst           (rst_lanes),
    .cfg           (lane_cfg),
    .applied_base  (active_est_base),
    .applied_shift (active_est_shift),
    .applied_k     (active_est_k),
    .frame_number  (frame_number),
    .frame_start   (frame_taken != 2'd0),
    .lanes_idle    (lanes_idle),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_word     (lane_word),
    .mrd_valid     (mrd_valid),
    .mrd_addr      (mrd_addr),
    .mrd_clear     (mrd_clear),
    .mrd_grant     (mrd_grant),
    .mrd_rvalid    (mrd_rvalid),
    .mrd_rdata     (mrd_rdata),
    .clear_done    (clear_done),
    .row_done      (row_done),
    .est_frame     (est_frame),
    .est_sum_base  (est_sum_base),
    .est_sum_shift (est_sum_shift),
    .est_sum_k     (est_sum_k),
    .est_req_valid (est_req_valid),
    .est_req_row   (est_req_row),
    .est_req_base  (est_req_base),
    .est_thr_valid (est_thr_valid),
    .est_thr_row   (est_thr_row),
    .est_thr_tile  (est_thr_tile),
    .est_thr       (est_thr),
    .est_sum_valid (est_sum_valid),
    .est_sum_row   (est_sum_row),
    .est_sum_tile  (est_sum_tile),
    .est_sum       (est_sum),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tlast    (axis_tlast),
    .axis_tuser    (axis_tuser),
    .axis_tready   (axis_tready)
  );

  // ---------------------------------------------------------------------------
  // counters

  hdrf_quad_status u_status (
    .clk           (core_clk),
    .rst           (rst_capture),
    .sts_sel       (sts_sel),
    .sts_data      (sts_data),
    .event_drops   (event_drops),
    .pixel_drops   (pixel_drops),
    .control_drops (control_drops),
    .queue_drops   (queue_drops),
    .event_accept  (event_accept),
    .event_apply   (event_apply),
    .rule_discard  (rule_discard),
    .bank_discard  (bank_discard),
    .row_out       (row_done),
    .row_padded    (row_padded),
    .align_miss    (align_miss),
    .frame_broken  (frame_broken),
    .frame_taken   (frame_taken),
    .band_reset    (band_reset)
  );

endmodule
