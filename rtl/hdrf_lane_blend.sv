// HDR blend of one pixel, five register stages with the multiplies split by hand.
// Stage 1 forms 12x4 partial products of the gain and knee multiplies, stage 2 adds
// them, stage 3 takes the difference and the capped weight, stage 4 forms the
// 21x4 partial products of the blend and stage 5 adds them to s_g << 8.
// The pipeline has no stall and no reset, so the lane tracks which stages hold
// words and feeds the late inputs (cap, force_long, force_zero) in step.
module hdrf_lane_blend (
  input  logic        clk,
  // stage 1 inputs
  input  logic [11:0] long_pixel,
  input  logic [11:0] short_pixel,
  input  logic [11:0] knee_excess,    // max(l - KNEE.LO, 0)
  input  logic        motion,
  input  logic [11:0] gain,
  input  logic [15:0] slope,
  // stage 3 inputs
  input  logic [8:0]  cap,
  input  logic [8:0]  cap_room,       // 256 - min(cap, 256)
  // stage 5 inputs
  input  logic        force_long,
  input  logic        force_zero,
  output logic [19:0] hdr
);

  // stage 1: partial products
  logic [15:0] s2_gain_part [3];
  logic [15:0] s2_knee_part [4];
  logic [11:0] s2_long;
  logic        s2_motion;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      s2_gain_part[k] <= short_pixel * gain[4*k +: 4];
    for (int k = 0; k < 4; k++)
      s2_knee_part[k] <= knee_excess * slope[4*k +: 4];
    s2_long   <= long_pixel;
    s2_motion <= motion;
  end

  // stage 2: sums of the partial products
  logic [23:0] gain_sum;
  logic [27:0] knee_sum;
  logic [19:0] s3_short_gained;
  logic [19:0] s3_drop;
  logic [11:0] s3_long;
  logic        s3_motion;

  always_comb begin
    gain_sum = 24'(s2_gain_part[0]) + (24'(s2_gain_part[1]) << 4) + (24'(s2_gain_part[2]) << 8);
    knee_sum = 28'(s2_knee_part[0]) + (28'(s2_knee_part[1]) << 4) + (28'(s2_knee_part[2]) << 8)
             + (28'(s2_knee_part[3]) << 12);
  end

  always_ff @(posedge clk) begin
    s3_short_gained <= gain_sum[23:4];
    s3_drop         <= knee_sum[27:8];
    s3_long         <= s2_long;
    s3_motion       <= s2_motion;
  end

  // stage 3: difference and weight
  // The cap test compares the drop with 256 - CAP instead of the weight with CAP,
  // so that it runs beside the weight subtraction rather than after it.
  logic               saturated;
  logic               capped;
  logic [8:0]         weight;
  logic signed [20:0] s4_diff;
  logic [8:0]         s4_weight;
  logic [19:0]        s4_short_gained;
  logic [11:0]        s4_long;

  always_comb begin
    saturated = |s3_drop[19:8];
    capped    = s3_motion && ({1'b0, s3_drop[7:0]} < cap_room);
    if (saturated)
      weight = '0;
    else if (capped)
      weight = cap;
    else
      weight = 9'd256 - {1'b0, s3_drop[7:0]};
  end

  always_ff @(posedge clk) begin
    s4_diff         <= $signed({9'b0, s3_long}) - $signed({1'b0, s3_short_gained});
    s4_weight       <= weight;
    s4_short_gained <= s3_short_gained;
    s4_long         <= s3_long;
  end

  // stage 4: blend partial products
  logic signed [25:0] s5_blend_low;
  logic signed [25:0] s5_blend_high;
  logic               s5_full_weight;
  logic [19:0]        s5_short_gained;
  logic [11:0]        s5_long;

  always_ff @(posedge clk) begin
    s5_blend_low    <= s4_diff * $signed({1'b0, s4_weight[3:0]});
    s5_blend_high   <= s4_diff * $signed({1'b0, s4_weight[7:4]});
    s5_full_weight  <= s4_weight[8];
    s5_short_gained <= s4_short_gained;
    s5_long         <= s4_long;
  end

  // stage 5: hdr = (s_g * 256 + (l - s_g) * w_m) >>> 8
  logic signed [30:0] blend_sum;

  always_comb begin
    blend_sum = $signed({3'b0, s5_short_gained, 8'b0}) + (31'(s5_blend_high) <<< 4) + 31'(s5_blend_low);
  end

  always_ff @(posedge clk) begin
    if (force_zero)
      hdr <= '0;
    else if (force_long || s5_full_weight)
      hdr <= {8'b0, s5_long};
    else
      hdr <= blend_sum[27:8];
  end

endmodule
