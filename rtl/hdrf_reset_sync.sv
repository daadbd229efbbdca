// Reset synchronizer: assertion and release both take two clk edges
module hdrf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The tester drives the reset pin directly in test mode. The bypass is one
  // kit cell so that synthesis cannot add a consensus term that connects the
  // raw pin to the domain while test_mode is 0.
  assign functional_mode = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
