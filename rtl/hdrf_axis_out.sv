// AXI4-Stream output stage of one port: input registers, a 16-beat FIFO, a
// one-beat skid register and the output registers. The partition presents
// beats without a handshake and sees axis_tready low, registered from the
// number of beats held, once at most eight of the 16 are free. The FIFO pops
// on a registered copy of tready, so the pin only chooses between load and
// hold at the output registers.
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
  logic                     pop;
  logic                     tready_q;
  logic                     skid_valid;
  logic [65:0]              skid_beat;
  logic                     skid_held;
  logic                     next_valid;
  logic [65:0]              next_beat;
  logic [$clog2(DEPTH):0]   stored;
  logic [65:0]              beat_ready;

  // beats from the partition
  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= part_tvalid;
    end
    in_beat <= {part_tuser, part_tlast, part_tdata};
  end

  // The FIFO gives up its head as soon as the head is offered to a valid
  // output register, before the pin has said whether it takes it. The skid
  // keeps that beat, and the registered tready tells in the next cycle
  // whether the skid still holds it.
  assign skid_held = skid_valid && !tready_q;
  assign pop = !empty && !skid_held;

  hdrf_top_fifo #(
    .WIDTH (66),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (core_clk),
    .rst       (rst),
    .push      (in_valid),
    .push_data (in_beat),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .count     (count)
  );

  // next beat, oldest first
  assign next_valid = skid_held || !empty;
  assign next_beat = skid_held ? skid_beat : head;

  // skid
  always_ff @(posedge core_clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tready_q <= tready;
      skid_valid <= tvalid && next_valid;
    end
    if (pop) begin
      skid_beat <= head;
    end
  end

  // room for the beats still on their way
  assign stored = count + ($clog2(DEPTH) + 1)'(skid_held);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      part_tready <= 1'b0;
    end else begin
      part_tready <= (stored < ($clog2(DEPTH) + 1)'(DEPTH - STOP_LEVEL));
    end
  end

  // The pin only picks between loading the next beat and holding this one,
  // because the beat must change on the edge that takes it and the pin
  // arrives late in the cycle.
  logic load;

  hdrf_axis_load u_load (
    .tready (tready),
    .tvalid (tvalid),
    .load   (load)
  );

  assign beat_ready = next_valid ? next_beat : {tuser, tlast, tdata};

  logic [66:0] out_d;

  hdrf_axis_hold #(
    .WIDTH (67)
  ) u_hold (
    .load (load),
    .next ({next_valid, beat_ready}),
    .held ({tvalid, tuser, tlast, tdata}),
    .d    (out_d)
  );

  // The sideband bits are reset with tvalid, so that no framing output is
  // unknown after reset; the data bits need no reset.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      tvalid <= 1'b0;
      tuser <= 1'b0;
      tlast <= 1'b0;
    end else begin
      {tvalid, tuser, tlast} <= out_d[66:64];
    end
    tdata <= out_d[63:0];
  end

  // A beat that the skid still holds must never be overwritten.
  no_skid_overflow: assert property (@(posedge core_clk) disable iff (rst !== 1'b0) !(pop && skid_held));

endmodule
