// AXI4-Stream output stage of one port: input registers, a 16-beat FIFO and output registers.
// The partition presents beats without a handshake. It sees axis_tready low,
// registered from the fill level, once at most eight entries are free, and
// stops within the beats that those entries hold.
module hdrf_axis_out (
  input  logic        core_clk,
  input  logic        rst,

  input  logic [63:0] part_tdata,
  input  logic        part_tvalid,
  input  logic        part_tlast,
  input  logic        part_tuser,
  output logic        part_tready,

  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready
);

  localparam int DEPTH = 16;
  localparam int STOP_LEVEL = 8;

  logic                     in_valid;
  logic [65:0]              in_beat;
  logic [65:0]              head;
  logic                     empty;
  logic [$clog2(DEPTH):0]   count;
  logic                     load;
  logic                     valid_ready;
  logic                     valid_waiting;
  logic [65:0]              beat_ready;
  logic [65:0]              beat_waiting;

  // beats from the partition
  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= part_tvalid;
    end
    in_beat <= {part_tuser, part_tlast, part_tdata};
  end

  hdrf_top_fifo #(
    .WIDTH (66),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (core_clk),
    .rst       (rst),
    .push      (in_valid),
    .push_data (in_beat),
    .pop       (load && !empty),
    .head      (head),
    .empty     (empty),
    .count     (count)
  );

  // room for the beats still on their way
  always_ff @(posedge core_clk) begin
    if (rst) begin
      part_tready <= 1'b0;
    end else begin
      part_tready <= (count < ($clog2(DEPTH) + 1)'(DEPTH - STOP_LEVEL));
    end
  end

  // The pin's tready only picks between two next states worked out ahead,
  // because the beat must change on the edge that takes it and the pin
  // arrives late in the cycle.
  assign load = !tvalid || tready;

  always_comb begin
    valid_ready = !empty;
    valid_waiting = tvalid || !empty;
    beat_ready = empty ? {tuser, tlast, tdata} : head;
    beat_waiting = tvalid ? {tuser, tlast, tdata} : beat_ready;
  end

  // The sideband bits are reset with tvalid, so that no framing output is
  // unknown after reset; the data bits need no reset.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      tvalid <= 1'b0;
      tuser <= 1'b0;
      tlast <= 1'b0;
    end else begin
      tvalid <= tready ? valid_ready : valid_waiting;
      {tuser, tlast} <= tready ? beat_ready[65:64] : beat_waiting[65:64];
    end
    tdata <= tready ? beat_ready[63:0] : beat_waiting[63:0];
  end

endmodule
