// Simulation model of the kit's fakeram7_2048x39 macro: one access a cycle, read before write
module fakeram7_2048x39 (
  input  logic [10:0]  addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
