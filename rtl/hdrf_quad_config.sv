// Configuration snapshots from the top, held as pending until a start of frame applies them
module hdrf_quad_config (
  input  logic                clk,
  input  logic                rst,
  input  logic [11:0]         cfg_gain,
  input  logic [11:0]         cfg_knee_lo,
  input  logic [15:0]         cfg_knee_slope,
  input  logic                cfg_motion_en,
  input  logic [8:0]          cfg_motion_cap,
  input  logic [1:0]          cfg_pol_mask,
  input  logic [8:0]          cfg_max_age,
  input  logic [11:0]         cfg_rows,
  input  logic [3:0]          cfg_est_base,
  input  logic [4:0]          cfg_est_shift,
  input  logic [2:0]          cfg_est_k,
  input  logic [15:0]         cfg_frame,
  input  logic                cfg_now,
  input  logic                cfg_seq,
  // pending snapshot, for the start-of-frame decision in dispatch
  output logic                pending_valid,
  output logic                pending_now,
  output logic [15:0]         pending_frame,
  output logic                pending_update,
  output logic [15:0]         arriving_frame,
  output logic                arriving_now,
  output logic [11:0]         arriving_rows,
  output logic [1:0]          pending_pol_mask,
  output logic [8:0]          pending_max_age,
  output logic [11:0]         pending_rows,
  input  logic                apply,
  // active configuration
  output logic [1:0]          active_pol_mask,
  output logic [8:0]          active_max_age,
  output logic [11:0]         active_rows,
  output hdrf_pkg::lane_cfg_t lane_cfg,
  output logic [3:0]          active_est_base,
  output logic [4:0]          active_est_shift,
  output logic [2:0]          active_est_k
);

  localparam hdrf_pkg::lane_cfg_t LANE_DEFAULT = '{
    gain:       12'h100,
    knee_lo:    12'd3072,
    knee_slope: 16'd256,
    motion_en:  1'b1,
    motion_cap: 9'd0
  };

  // boundary registers
  hdrf_pkg::lane_cfg_t in_lane;
  logic [1:0]          in_pol_mask;
  logic [8:0]          in_max_age;
  logic [11:0]         in_rows;
  logic [15:0]         in_frame;
  logic                in_now;
  logic [3:0]          in_est_base;
  logic [4:0]          in_est_shift;
  logic [2:0]          in_est_k;
  logic                in_seq;
  logic                last_seq;

  always_ff @(posedge clk) begin
    in_lane.gain       <= cfg_gain;
    in_lane.knee_lo    <= cfg_knee_lo;
    in_lane.knee_slope <= cfg_knee_slope;
    in_lane.motion_en  <= cfg_motion_en;
    in_lane.motion_cap <= cfg_motion_cap;
    in_pol_mask        <= cfg_pol_mask;
    in_max_age         <= cfg_max_age;
    in_rows            <= cfg_rows;
    in_frame           <= cfg_frame;
    in_now             <= cfg_now;
    in_est_base        <= cfg_est_base;
    in_est_shift       <= cfg_est_shift;
    in_est_k           <= cfg_est_k;
    in_seq             <= cfg_seq;
    last_seq           <= in_seq;
  end

  // The top toggles cfg_seq with the fields, so the registered fields are
  // complete in the cycle where the registered toggle shows up.
  logic snapshot_new;

  assign snapshot_new   = in_seq != last_seq;
  assign pending_update = !rst && snapshot_new;

  // the snapshot that becomes pending at the end of a cycle with pending_update
  assign arriving_frame = in_frame;
  assign arriving_now   = in_now;
  assign arriving_rows  = in_rows;

  // pending snapshot
  hdrf_pkg::lane_cfg_t pending_lane;
  logic [3:0]          pending_est_base;
  logic [4:0]          pending_est_shift;
  logic [2:0]          pending_est_k;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (snapshot_new) begin
      pending_valid <= 1'b1;
    end else if (apply) begin
      pending_valid <= 1'b0;
    end
    if (rst) begin
      pending_lane      <= LANE_DEFAULT;
      pending_pol_mask  <= 2'd3;
      pending_max_age   <= 9'd64;
      pending_rows      <= 12'd2176;
      pending_frame     <= 16'd0;
      pending_now       <= 1'b0;
      pending_est_base  <= 4'd4;
      pending_est_shift <= 5'd12;
      pending_est_k     <= 3'd2;
    end else if (snapshot_new) begin
      pending_lane      <= in_lane;
      pending_pol_mask  <= in_pol_mask;
      pending_max_age   <= in_max_age;
      pending_rows      <= in_rows;
      pending_frame     <= in_frame;
      pending_now       <= in_now;
      pending_est_base  <= in_est_base;
      pending_est_shift <= in_est_shift;
      pending_est_k     <= in_est_k;
    end
  end

  // active configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_cfg         <= LANE_DEFAULT;
      active_pol_mask  <= 2'd3;
      active_max_age   <= 9'd64;
      active_rows      <= 12'd2176;
      active_est_base  <= 4'd4;
      active_est_shift <= 5'd12;
      active_est_k     <= 3'd2;
    end else if (apply) begin
      lane_cfg         <= pending_lane;
      active_pol_mask  <= pending_pol_mask;
      active_max_age   <= pending_max_age;
      active_rows      <= pending_rows;
      active_est_base  <= pending_est_base;
      active_est_shift <= pending_est_shift;
      active_est_k     <= pending_est_k;
    end
  end

endmodule
