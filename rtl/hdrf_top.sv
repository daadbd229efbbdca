// Chengdu-HDRF top: four quadrant partitions, the estimator, the register block and the output ports
module hdrf_top
  import hdrf_top_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [31:0] rx_data0,
  input  logic [1:0]  rx_tag0,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [31:0] rx_data1,
  input  logic [1:0]  rx_tag1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [31:0] rx_data2,
  input  logic [1:0]  rx_tag2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [31:0] rx_data3,
  input  logic [1:0]  rx_tag3,

  output logic [63:0] axis0_tdata,
  output logic        axis0_tvalid,
  output logic        axis0_tlast,
  output logic        axis0_tuser,
  input  logic        axis0_tready,
  output logic [63:0] axis1_tdata,
  output logic        axis1_tvalid,
  output logic        axis1_tlast,
  output logic        axis1_tuser,
  input  logic        axis1_tready,
  output logic [63:0] axis2_tdata,
  output logic        axis2_tvalid,
  output logic        axis2_tlast,
  output logic        axis2_tuser,
  input  logic        axis2_tready,
  output logic [63:0] axis3_tdata,
  output logic        axis3_tvalid,
  output logic        axis3_tlast,
  output logic        axis3_tuser,
  input  logic        axis3_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [67:0] scan_in,
  output logic [67:0] scan_out
);

  logic                        core_reset_sync_n;
  logic                        core_reset_n;
  logic                        core_rst;
  logic [PARTITIONS-1:0]       quad_reset_n;
  logic                        frame_toggle;

  logic                        link_up;
  logic                        core_running;
  logic                        snapshot_start;
  snapshot_t                   snapshot;
  logic                        snapshot_idle;
  logic                        snapshot_done;
  logic                        access_start;
  access_t                     access;
  logic                        access_idle;
  logic                        access_done;
  logic [38:0]                 access_result;

  logic                        core_snapshot_valid;
  snapshot_t                   core_snapshot;
  logic                        core_snapshot_respond;
  logic                        core_access_ready;
  logic                        core_access_valid;
  access_t                     core_access;
  logic                        core_access_respond;
  logic [38:0]                 core_access_result;

  logic [PARTITIONS-1:0][11:0] cfg_gain;
  logic [PARTITIONS-1:0][11:0] cfg_knee_lo;
  logic [PARTITIONS-1:0][15:0] cfg_knee_slope;
  logic [PARTITIONS-1:0]       cfg_motion_en;
  logic [PARTITIONS-1:0][8:0]  cfg_motion_cap;
  logic [PARTITIONS-1:0][1:0]  cfg_pol_mask;
  logic [PARTITIONS-1:0][8:0]  cfg_max_age;
  logic [PARTITIONS-1:0][11:0] cfg_rows;
  logic [PARTITIONS-1:0][3:0]  cfg_est_base;
  logic [PARTITIONS-1:0][4:0]  cfg_est_shift;
  logic [PARTITIONS-1:0][2:0]  cfg_est_k;
  logic [PARTITIONS-1:0][15:0] cfg_frame;
  logic [PARTITIONS-1:0]       cfg_now;
  logic [PARTITIONS-1:0]       cfg_seq;
  logic [PARTITIONS-1:0][3:0]  sts_sel;
  logic [PARTITIONS-1:0][31:0] sts_data;

  logic [PARTITIONS-1:0]       ram_request;
  logic                        ram_write;
  logic [10:0]                 ram_addr;
  logic [38:0]                 ram_wdata;
  logic [PARTITIONS-1:0]       ram_done;
  logic [PARTITIONS-1:0][38:0] ram_rdata;

  logic [PARTITIONS-1:0][15:0] est_frame;
  logic [PARTITIONS-1:0][3:0]  est_sum_base;
  logic [PARTITIONS-1:0][4:0]  est_sum_shift;
  logic [PARTITIONS-1:0][2:0]  est_sum_k;
  logic [PARTITIONS-1:0]       est_req_valid;
  logic [PARTITIONS-1:0][6:0]  est_req_row;
  logic [PARTITIONS-1:0][3:0]  est_req_base;
  logic [PARTITIONS-1:0]       est_thr_valid;
  logic [PARTITIONS-1:0][6:0]  est_thr_row;
  logic [PARTITIONS-1:0][4:0]  est_thr_tile;
  logic [PARTITIONS-1:0][3:0]  est_thr;
  logic [PARTITIONS-1:0]       est_sum_valid;
  logic [PARTITIONS-1:0][6:0]  est_sum_row;
  logic [PARTITIONS-1:0][4:0]  est_sum_tile;
  logic [PARTITIONS-1:0][20:0] est_sum;

  logic [PARTITIONS-1:0][63:0] quad_tdata;
  logic [PARTITIONS-1:0]       quad_tvalid;
  logic [PARTITIONS-1:0]       quad_tlast;
  logic [PARTITIONS-1:0]       quad_tuser;
  logic [PARTITIONS-1:0]       quad_tready;

  // core reset: synchronizer, one register, then one register a partition
  hdrf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync_n;
    quad_reset_n <= {PARTITIONS{core_reset_n}};
  end

  assign core_rst = !core_reset_n;

  // register block and link
  hdrf_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .irq            (irq),
    .frame_toggle   (frame_toggle),
    .link_up        (link_up),
    .core_running   (core_running),
    .snapshot_start (snapshot_start),
    .snapshot       (snapshot),
    .snapshot_idle  (snapshot_idle),
    .snapshot_done  (snapshot_done),
    .access_start   (access_start),
    .access         (access),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_result  (access_result)
  );

  hdrf_core_link u_core_link (
    .test_mode             (test_mode),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .core_rst_n            (core_rst_n),
    .link_up               (link_up),
    .core_running          (core_running),
    .snapshot_start        (snapshot_start),
    .snapshot              (snapshot),
    .snapshot_idle         (snapshot_idle),
    .snapshot_done         (snapshot_done),
    .access_start          (access_start),
    .access                (access),
    .access_idle           (access_idle),
    .access_done           (access_done),
    .access_result         (access_result),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .core_snapshot_valid   (core_snapshot_valid),
    .core_snapshot         (core_snapshot),
    .core_snapshot_respond (core_snapshot_respond),
    .core_access_ready     (core_access_ready),
    .core_access_valid     (core_access_valid),
    .core_access           (core_access),
    .core_access_respond   (core_access_respond),
    .core_access_result    (core_access_result)
  );

  hdrf_top_core_ctrl u_core_ctrl (
    .core_clk         (core_clk),
    .rst              (core_rst),
    .snapshot_valid   (core_snapshot_valid),
    .snapshot         (core_snapshot),
    .snapshot_respond (core_snapshot_respond),
    .access_ready     (core_access_ready),
    .access_valid     (core_access_valid),
    .access           (core_access),
    .access_respond   (core_access_respond),
    .access_result    (core_access_result),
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
    .sts_sel          (sts_sel),
    .sts_data         (sts_data),
    .ram_request      (ram_request),
    .ram_write        (ram_write),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_done         (ram_done),
    .ram_rdata        (ram_rdata)
  );

  // estimator engines
  hdrf_estimator u_estimator0 (
    .core_clk       (core_clk),
    .rst            (core_rst),
    .est_frame      (est_frame[0][9:0]),
    .est_sum_base   (est_sum_base[0]),
    .est_sum_shift  (est_sum_shift[0]),
    .est_sum_k      (est_sum_k[0]),
    .est_req_valid  (est_req_valid[0]),
    .est_req_row    (est_req_row[0]),
    .est_req_base   (est_req_base[0]),
    .est_sum_valid  (est_sum_valid[0]),
    .est_sum_row    (est_sum_row[0]),
    .est_sum_tile   (est_sum_tile[0]),
    .est_sum        (est_sum[0]),
    .est_thr_valid  (est_thr_valid[0]),
    .est_thr_row    (est_thr_row[0]),
    .est_thr_tile   (est_thr_tile[0]),
    .est_thr        (est_thr[0]),
    .access_request (ram_request[0]),
    .access_write   (ram_write),
    .access_addr    (ram_addr),
    .access_wdata   (ram_wdata),
    .access_done    (ram_done[0]),
    .access_rdata   (ram_rdata[0])
  );

  hdrf_estimator u_estimator1 (
    .core_clk       (core_clk),
    .rst            (core_rst),
    .est_frame      (est_frame[1][9:0]),
    .est_sum_base   (est_sum_base[1]),
    .est_sum_shift  (est_sum_shift[1]),
    .est_sum_k      (est_sum_k[1]),
    .est_req_valid  (est_req_valid[1]),
    .est_req_row    (est_req_row[1]),
    .est_req_base   (est_req_base[1]),
    .est_sum_valid  (est_sum_valid[1]),
    .est_sum_row    (est_sum_row[1]),
    .est_sum_tile   (est_sum_tile[1]),
    .est_sum        (est_sum[1]),
    .est_thr_valid  (est_thr_valid[1]),
    .est_thr_row    (est_thr_row[1]),
    .est_thr_tile   (est_thr_tile[1]),
    .est_thr        (est_thr[1]),
    .access_request (ram_request[1]),
    .access_write   (ram_write),
    .access_addr    (ram_addr),
    .access_wdata   (ram_wdata),
    .access_done    (ram_done[1]),
    .access_rdata   (ram_rdata[1])
  );

  hdrf_estimator u_estimator2 (
    .core_clk       (core_clk),
    .rst            (core_rst),
    .est_frame      (est_frame[2][9:0]),
    .est_sum_base   (est_sum_base[2]),
    .est_sum_shift  (est_sum_shift[2]),
    .est_sum_k      (est_sum_k[2]),
    .est_req_valid  (est_req_valid[2]),
    .est_req_row    (est_req_row[2]),
    .est_req_base   (est_req_base[2]),
    .est_sum_valid  (est_sum_valid[2]),
    .est_sum_row    (est_sum_row[2]),
    .est_sum_tile   (est_sum_tile[2]),
    .est_sum        (est_sum[2]),
    .est_thr_valid  (est_thr_valid[2]),
    .est_thr_row    (est_thr_row[2]),
    .est_thr_tile   (est_thr_tile[2]),
    .est_thr        (est_thr[2]),
    .access_request (ram_request[2]),
    .access_write   (ram_write),
    .access_addr    (ram_addr),
    .access_wdata   (ram_wdata),
    .access_done    (ram_done[2]),
    .access_rdata   (ram_rdata[2])
  );

  hdrf_estimator u_estimator3 (
    .core_clk       (core_clk),
    .rst            (core_rst),
    .est_frame      (est_frame[3][9:0]),
    .est_sum_base   (est_sum_base[3]),
    .est_sum_shift  (est_sum_shift[3]),
    .est_sum_k      (est_sum_k[3]),
    .est_req_valid  (est_req_valid[3]),
    .est_req_row    (est_req_row[3]),
    .est_req_base   (est_req_base[3]),
    .est_sum_valid  (est_sum_valid[3]),
    .est_sum_row    (est_sum_row[3]),
    .est_sum_tile   (est_sum_tile[3]),
    .est_sum        (est_sum[3]),
    .est_thr_valid  (est_thr_valid[3]),
    .est_thr_row    (est_thr_row[3]),
    .est_thr_tile   (est_thr_tile[3]),
    .est_thr        (est_thr[3]),
    .access_request (ram_request[3]),
    .access_write   (ram_write),
    .access_addr    (ram_addr),
    .access_wdata   (ram_wdata),
    .access_done    (ram_done[3]),
    .access_rdata   (ram_rdata[3])
  );

  // STATUS.FRAME: the first beat of each frame on port 0 flips the toggle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_toggle <= 1'b0;
    end else if (axis0_tvalid && axis0_tready && axis0_tuser) begin
      frame_toggle <= !frame_toggle;
    end
  end

  // output ports
  hdrf_axis_out u_axis0 (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .part_tdata  (quad_tdata[0]),
    .part_tvalid (quad_tvalid[0]),
    .part_tlast  (quad_tlast[0]),
    .part_tuser  (quad_tuser[0]),
    .part_tready (quad_tready[0]),
    .tdata       (axis0_tdata),
    .tvalid      (axis0_tvalid),
    .tlast       (axis0_tlast),
    .tuser       (axis0_tuser),
    .tready      (axis0_tready)
  );

  hdrf_axis_out u_axis1 (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .part_tdata  (quad_tdata[1]),
    .part_tvalid (quad_tvalid[1]),
    .part_tlast  (quad_tlast[1]),
    .part_tuser  (quad_tuser[1]),
    .part_tready (quad_tready[1]),
    .tdata       (axis1_tdata),
    .tvalid      (axis1_tvalid),
    .tlast       (axis1_tlast),
    .tuser       (axis1_tuser),
    .tready      (axis1_tready)
  );

  hdrf_axis_out u_axis2 (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .part_tdata  (quad_tdata[2]),
    .part_tvalid (quad_tvalid[2]),
    .part_tlast  (quad_tlast[2]),
    .part_tuser  (quad_tuser[2]),
    .part_tready (quad_tready[2]),
    .tdata       (axis2_tdata),
    .tvalid      (axis2_tvalid),
    .tlast       (axis2_tlast),
    .tuser       (axis2_tuser),
    .tready      (axis2_tready)
  );

  hdrf_axis_out u_axis3 (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .part_tdata  (quad_tdata[3]),
    .part_tvalid (quad_tvalid[3]),
    .part_tlast  (quad_tlast[3]),
    .part_tuser  (quad_tuser[3]),
    .part_tready (quad_tready[3]),
    .tdata       (axis3_tdata),
    .tvalid      (axis3_tvalid),
    .tlast       (axis3_tlast),
    .tuser       (axis3_tuser),
    .tready      (axis3_tready)
  );

  // partitions
  hdrf_quad u_quad0 (
    .core_clk       (core_clk),
    .core_rst_n     (quad_reset_n[0]),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx_data0),
    .rx_tag         (rx_tag0),
    .axis_tdata     (quad_tdata[0]),
    .axis_tvalid    (quad_tvalid[0]),
    .axis_tlast     (quad_tlast[0]),
    .axis_tuser     (quad_tuser[0]),
    .axis_tready    (quad_tready[0]),
    .cfg_gain       (cfg_gain[0]),
    .cfg_knee_lo    (cfg_knee_lo[0]),
    .cfg_knee_slope (cfg_knee_slope[0]),
    .cfg_motion_en  (cfg_motion_en[0]),
    .cfg_motion_cap (cfg_motion_cap[0]),
    .cfg_pol_mask   (cfg_pol_mask[0]),
    .cfg_max_age    (cfg_max_age[0]),
    .cfg_rows       (cfg_rows[0]),
    .cfg_est_base   (cfg_est_base[0]),
    .cfg_est_shift  (cfg_est_shift[0]),
    .cfg_est_k      (cfg_est_k[0]),
    .cfg_frame      (cfg_frame[0]),
    .cfg_now        (cfg_now[0]),
    .cfg_seq        (cfg_seq[0]),
    .sts_sel        (sts_sel[0]),
    .sts_data       (sts_data[0]),
    .est_frame      (est_frame[0]),
    .est_sum_base   (est_sum_base[0]),
    .est_sum_shift  (est_sum_shift[0]),
    .est_sum_k      (est_sum_k[0]),
    .est_req_valid  (est_req_valid[0]),
    .est_req_row    (est_req_row[0]),
    .est_req_base   (est_req_base[0]),
    .est_thr_valid  (est_thr_valid[0]),
    .est_thr_row    (est_thr_row[0]),
    .est_thr_tile   (est_thr_tile[0]),
    .est_thr        (est_thr[0]),
    .est_sum_valid  (est_sum_valid[0]),
    .est_sum_row    (est_sum_row[0]),
    .est_sum_tile   (est_sum_tile[0]),
    .est_sum        (est_sum[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:0]),
    .scan_out       ()
  );

  hdrf_quad u_quad1 (
    .core_clk       (core_clk),
    .core_rst_n     (quad_reset_n[1]),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx_data1),
    .rx_tag         (rx_tag1),
    .axis_tdata     (quad_tdata[1]),
    .axis_tvalid    (quad_tvalid[1]),
    .axis_tlast     (quad_tlast[1]),
    .axis_tuser     (quad_tuser[1]),
    .axis_tready    (quad_tready[1]),
    .cfg_gain       (cfg_gain[1]),
    .cfg_knee_lo    (cfg_knee_lo[1]),
    .cfg_knee_slope (cfg_knee_slope[1]),
    .cfg_motion_en  (cfg_motion_en[1]),
    .cfg_motion_cap (cfg_motion_cap[1]),
    .cfg_pol_mask   (cfg_pol_mask[1]),
    .cfg_max_age    (cfg_max_age[1]),
    .cfg_rows       (cfg_rows[1]),
    .cfg_est_base   (cfg_est_base[1]),
    .cfg_est_shift  (cfg_est_shift[1]),
    .cfg_est_k      (cfg_est_k[1]),
    .cfg_frame      (cfg_frame[1]),
    .cfg_now        (cfg_now[1]),
    .cfg_seq        (cfg_seq[1]),
    .sts_sel        (sts_sel[1]),
    .sts_data       (sts_data[1]),
    .est_frame      (est_frame[1]),
    .est_sum_base   (est_sum_base[1]),
    .est_sum_shift  (est_sum_shift[1]),
    .est_sum_k      (est_sum_k[1]),
    .est_req_valid  (est_req_valid[1]),
    .est_req_row    (est_req_row[1]),
    .est_req_base   (est_req_base[1]),
    .est_thr_valid  (est_thr_valid[1]),
    .est_thr_row    (est_thr_row[1]),
    .est_thr_tile   (est_thr_tile[1]),
    .est_thr        (est_thr[1]),
    .est_sum_valid  (est_sum_valid[1]),
    .est_sum_row    (est_sum_row[1]),
    .est_sum_tile   (est_sum_tile[1]),
    .est_sum        (est_sum[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[29:15]),
    .scan_out       ()
  );

  hdrf_quad u_quad2 (
    .core_clk       (core_clk),
    .core_rst_n     (quad_reset_n[2]),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx_data2),
    .rx_tag         (rx_tag2),
    .axis_tdata     (quad_tdata[2]),
    .axis_tvalid    (quad_tvalid[2]),
    .axis_tlast     (quad_tlast[2]),
    .axis_tuser     (quad_tuser[2]),
    .axis_tready    (quad_tready[2]),
    .cfg_gain       (cfg_gain[2]),
    .cfg_knee_lo    (cfg_knee_lo[2]),
    .cfg_knee_slope (cfg_knee_slope[2]),
    .cfg_motion_en  (cfg_motion_en[2]),
    .cfg_motion_cap (cfg_motion_cap[2]),
    .cfg_pol_mask   (cfg_pol_mask[2]),
    .cfg_max_age    (cfg_max_age[2]),
    .cfg_rows       (cfg_rows[2]),
    .cfg_est_base   (cfg_est_base[2]),
    .cfg_est_shift  (cfg_est_shift[2]),
    .cfg_est_k      (cfg_est_k[2]),
    .cfg_frame      (cfg_frame[2]),
    .cfg_now        (cfg_now[2]),
    .cfg_seq        (cfg_seq[2]),
    .sts_sel        (sts_sel[2]),
    .sts_data       (sts_data[2]),
    .est_frame      (est_frame[2]),
    .est_sum_base   (est_sum_base[2]),
    .est_sum_shift  (est_sum_shift[2]),
    .est_sum_k      (est_sum_k[2]),
    .est_req_valid  (est_req_valid[2]),
    .est_req_row    (est_req_row[2]),
    .est_req_base   (est_req_base[2]),
    .est_thr_valid  (est_thr_valid[2]),
    .est_thr_row    (est_thr_row[2]),
    .est_thr_tile   (est_thr_tile[2]),
    .est_thr        (est_thr[2]),
    .est_sum_valid  (est_sum_valid[2]),
    .est_sum_row    (est_sum_row[2]),
    .est_sum_tile   (est_sum_tile[2]),
    .est_sum        (est_sum[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[44:30]),
    .scan_out       ()
  );

  hdrf_quad u_quad3 (
    .core_clk       (core_clk),
    .core_rst_n     (quad_reset_n[3]),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx_data3),
    .rx_tag         (rx_tag3),
    .axis_tdata     (quad_tdata[3]),
    .axis_tvalid    (quad_tvalid[3]),
    .axis_tlast     (quad_tlast[3]),
    .axis_tuser     (quad_tuser[3]),
    .axis_tready    (quad_tready[3]),
    .cfg_gain       (cfg_gain[3]),
    .cfg_knee_lo    (cfg_knee_lo[3]),
    .cfg_knee_slope (cfg_knee_slope[3]),
    .cfg_motion_en  (cfg_motion_en[3]),
    .cfg_motion_cap (cfg_motion_cap[3]),
    .cfg_pol_mask   (cfg_pol_mask[3]),
    .cfg_max_age    (cfg_max_age[3]),
    .cfg_rows       (cfg_rows[3]),
    .cfg_est_base   (cfg_est_base[3]),
    .cfg_est_shift  (cfg_est_shift[3]),
    .cfg_est_k      (cfg_est_k[3]),
    .cfg_frame      (cfg_frame[3]),
    .cfg_now        (cfg_now[3]),
    .cfg_seq        (cfg_seq[3]),
    .sts_sel        (sts_sel[3]),
    .sts_data       (sts_data[3]),
    .est_frame      (est_frame[3]),
    .est_sum_base   (est_sum_base[3]),
    .est_sum_shift  (est_sum_shift[3]),
    .est_sum_k      (est_sum_k[3]),
    .est_req_valid  (est_req_valid[3]),
    .est_req_row    (est_req_row[3]),
    .est_req_base   (est_req_base[3]),
    .est_thr_valid  (est_thr_valid[3]),
    .est_thr_row    (est_thr_row[3]),
    .est_thr_tile   (est_thr_tile[3]),
    .est_thr        (est_thr[3]),
    .est_sum_valid  (est_sum_valid[3]),
    .est_sum_row    (est_sum_row[3]),
    .est_sum_tile   (est_sum_tile[3]),
    .est_sum        (est_sum[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[59:45]),
    .scan_out       ()
  );

  // The flow stitches the chains, so the scan outputs stay low in the RTL.
  assign scan_out = '0;

endmodule
