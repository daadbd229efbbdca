// Reset synchronizer: assertion and release both take two clk edges
module hdrf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The tester drives the reset pin directly in test mode.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
