// DDR capture row of one sensor port, retimed to rising edges of rx_clk
module hdrf_rx_capture (
  input  logic        rx_clk,
  input  logic [31:0] rx_data,
  input  logic [1:0]  rx_tag,
  output logic [33:0] pair_early,
  output logic [33:0] pair_late
);

  logic [33:0] capture_rise;
  logic [33:0] capture_fall;

  // The pin flops take no reset, because a reset gate in front of them would
  // skew the capture window. The FIFO ignores them while a reset is seen.
  always_ff @(posedge rx_clk) begin
    capture_rise <= {rx_tag, rx_data};
  end

  always_ff @(negedge rx_clk) begin
    capture_fall <= {rx_tag, rx_data};
  end

  // rising word with the falling word after it
  always_ff @(posedge rx_clk) begin
    pair_early <= capture_rise;
    pair_late <= capture_fall;
  end

endmodule
