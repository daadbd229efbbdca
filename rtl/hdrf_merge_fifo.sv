// Synchronous flop FIFO of the merge array, head readable without a pop
module hdrf_merge_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit SHIFT = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     pop,
  output logic [WIDTH-1:0]         rdata,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0] store [DEPTH];

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count + CW'(push) - CW'(pop);
  end

  assign empty = (count == '0);
  assign full  = (count == CW'(DEPTH));

  // With SHIFT the entries move down on every pop, so the head comes straight
  // from a flop. Shallow queues whose head feeds arithmetic use it.
  if (SHIFT) begin : g_shift
    logic [CW-1:0] fill;

    assign fill = count - CW'(pop);

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [WIDTH-1:0] kept;

      if (e < DEPTH - 1) begin : g_move
        assign kept = pop ? store[e+1] : store[e];
      end else begin : g_top
        assign kept = store[e];
      end

      always_ff @(posedge clk) begin
        store[e] <= (push && fill == CW'(e)) ? wdata : kept;
      end
    end

    assign rdata = store[0];
  end else begin : g_ring
    localparam logic [AW-1:0] LAST = AW'(DEPTH - 1);

    logic [AW-1:0] wr_ptr;
    logic [AW-1:0] rd_ptr;

    always_ff @(posedge clk) begin
      if (push)
        store[wr_ptr] <= wdata;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        if (push)
          wr_ptr <= (wr_ptr == LAST) ? '0 : wr_ptr + 1'b1;
        if (pop)
          rd_ptr <= (rd_ptr == LAST) ? '0 : rd_ptr + 1'b1;
      end
    end

    assign rdata = store[rd_ptr];
  end

  // Checks start once the reset has been held for eight cycles, which the
  // random start of the reset registers cannot mimic. Only the checks read
  // these flops, so synthesis removes them.
  logic [2:0] reset_count;
  logic       reset_seen;

  initial begin
    reset_count = '0;
    reset_seen  = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      reset_count <= '0;
    else if (reset_count != 3'd7)
      reset_count <= reset_count + 3'd1;
    if (rst && reset_count == 3'd7)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(push && full && !pop)) else $error("hdrf_merge_fifo: push into a full FIFO");
      assert (!(pop && empty)) else $error("hdrf_merge_fifo: pop from an empty FIFO");
    end
  end

endmodule
