// Output packer: lane results back in column order, three pixels a beat.
// Word w comes from lane w mod 4. Two words make the first beat of every three
// words and leave one pixel over, which opens the second beat with the third
// word, so the packer takes two words and one word on alternate cycles and fills
// the 32-beat FIFO at one beat a cycle. A beat is presented for one cycle and
// counts as taken, because axis_tready reports room in the top's FIFO rather
// than a per-beat handshake.
module hdrf_output_packer (
  input  logic             clk,
  input  logic             rst,
  // lane result queues
  input  logic [3:0]       result_valid,
  input  logic [3:0][19:0] result_hdr0,
  input  logic [3:0][19:0] result_hdr1,
  input  logic [3:0]       result_pad,
  input  logic [3:0]       result_alone,
  input  logic [3:0]       result_first,
  input  logic [3:0]       result_last,
  output logic [3:0]       result_pop,
  // a frame's first beat entered the FIFO
  output logic             frame_beat,
  // AXI4-Stream
  output logic [63:0]      axis_tdata,
  output logic             axis_tvalid,
  output logic             axis_tlast,
  output logic             axis_tuser,
  input  logic             axis_tready,
  output logic             row_done
);

  localparam int FIFO_DEPTH = 32;

  // gearbox
  logic [1:0]  lane;
  logic [1:0]  next_lane;
  logic        odd_beat;
  logic [19:0] carry_pixel;
  logic        carry_pad;
  logic        carry_alone;
  logic        room;
  logic        move;
  logic [63:0] beat;

  assign next_lane = lane + 1'b1;

  always_comb begin
    result_pop = '0;
    if (odd_beat) begin
      move = result_valid[lane] && room;
      beat = {1'b0, result_last[lane], carry_alone || result_alone[lane], carry_pad || result_pad[lane],
              result_hdr1[lane], result_hdr0[lane], carry_pixel};
      result_pop[lane] = move;
    end else begin
      move = result_valid[lane] && result_valid[next_lane] && room;
      beat = {result_first[lane], 1'b0, result_alone[lane] || result_alone[next_lane],
              result_pad[lane] || result_pad[next_lane],
              result_hdr0[next_lane], result_hdr1[lane], result_hdr0[lane]};
      result_pop[lane]      = move;
      result_pop[next_lane] = move;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane     <= '0;
      odd_beat <= 1'b0;
    end else if (move) begin
      lane     <= odd_beat ? next_lane : lane + 2'd2;
      odd_beat <= !odd_beat;
    end
    if (move && !odd_beat) begin
      carry_pixel <= result_hdr1[next_lane];
      carry_pad   <= result_pad[next_lane];
      carry_alone <= result_alone[next_lane];
    end
  end

  assign frame_beat = move && !odd_beat && result_first[lane];

  // beat register and FIFO
  // The beat waits one cycle in a register so that the FIFO's write enables,
  // which fan out to all its entries, start from a flop.
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        tready;
  logic        fifo_empty;
  logic [5:0]  fifo_count;
  logic        present;
  logic [63:0] head;

  assign room    = 7'(fifo_count) + 7'(beat_valid) < 7'(FIFO_DEPTH);
  assign present = !fifo_empty && tready;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= move;
    beat_data <= beat;
  end

  hdrf_merge_fifo #(.WIDTH(64), .DEPTH(FIFO_DEPTH)) u_fifo (
    .clk   (clk),
    .rst   (rst),
    .push  (beat_valid),
    .wdata (beat_data),
    .pop   (present),
    .rdata (head),
    .empty (fifo_empty),
    .full  (),
    .count (fifo_count)
  );

  // AXI4-Stream registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tready      <= 1'b0;
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
      axis_tuser  <= 1'b0;
      row_done    <= 1'b0;
    end else begin
      tready      <= axis_tready;
      axis_tvalid <= present;
      axis_tlast  <= present && head[62];
      axis_tuser  <= present && head[63];
      row_done    <= present && head[62];
    end
    axis_tdata <= present ? {2'b00, head[61:0]} : '0;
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
    if (!rst && reset_seen && move) begin
      assert (!(odd_beat && result_first[lane])) else $error("hdrf_output_packer: frame start in the middle of a beat");
      assert (!(!odd_beat && (result_last[lane] || result_last[next_lane])))
        else $error("hdrf_output_packer: row end in the middle of a beat");
    end
  end

endmodule
