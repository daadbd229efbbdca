// Stop, wait and clear sequence of one side of the capture FIFO
module hdrf_rx_reset_ctrl #(
  parameter int WAIT_CYCLES = 8
) (
  input  logic clk,
  input  logic reset_seen,
  output logic run,
  output logic clear
);

  logic                   running;
  logic                   running_next;
  logic [WAIT_CYCLES-1:0] wait_shift;

  // Once stopped, a side always finishes its wait and clear, even if the reset
  // ends sooner. The wait is a shift register rather than a counter, so that
  // it leaves an unknown start state within WAIT_CYCLES edges of a reset.
  assign run = running & ~reset_seen;
  assign running_next = ~reset_seen & (running | wait_shift[WAIT_CYCLES-1]);
  assign clear = ~running & wait_shift[WAIT_CYCLES-2];

  always_ff @(posedge clk) begin
    running <= running_next;
    if (running_next) begin
      wait_shift <= '0;
    end else begin
      wait_shift <= {wait_shift[WAIT_CYCLES-2:0], 1'b1};
    end
  end

endmodule
