// Motion word fetch of one lane over its two bank read ports.
// Each row of the lane needs 15 motion words (lane word m = (y/2 mod 32) * 15 + g,
// g = 0-14), in bank m mod 2 at address m / 2. We request them in order into a
// ring of four slots, so the lane sees up to three words ahead and never waits
// for a word within a row, and the next row's first words are fetched as soon
// as that row's first pixel word reaches the lane.
module hdrf_lane_fetch (
  input  logic             clk,
  input  logic             rst,
  // first pixel word of a row entering the lane
  input  logic             row_start,
  input  logic [11:0]      row_y,
  // motion word of the group at the lane's issue stage
  output logic             word_ready,
  output logic [31:0]      word,
  output logic [3:0]       word_group,
  input  logic             word_done,
  // the lane's two bank read ports
  output logic [1:0]       mrd_valid,
  output logic [1:0][7:0]  mrd_addr,
  output logic [1:0]       mrd_clear,
  input  logic [1:0]       mrd_grant,
  input  logic [1:0]       mrd_rvalid,
  input  logic [1:0][31:0] mrd_rdata,
  output logic             clear_done
);

  localparam int SLOTS = 4;

  // row waiting for the request sequencer
  logic        pending;
  logic [11:0] pending_y;

  // request sequencer
  logic        active;
  logic [8:0]  next_word;
  logic [3:0]  next_group;
  logic        next_clear;

  // slot ring
  logic [31:0] slot_data  [SLOTS];
  logic [3:0]  slot_group [SLOTS];
  logic [SLOTS-1:0] slot_full;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  used;

  // bank request registers and their granted requests
  logic [1:0]      request_slot [2];
  logic [1:0]      request_last;
  logic [2:0]      inflight_head [2];
  logic [1:0]      inflight_empty;

  logic            request;
  logic            bank;
  logic            bank_free;
  logic            take_row;
  logic            row_waits;
  logic [11:0]     start_y;
  logic [8:0]      start_word;

  // next request
  assign bank      = next_word[0];
  assign bank_free = !mrd_valid[bank] || mrd_grant[bank];
  assign request   = active && (used < 3'(SLOTS)) && bank_free;

  // next row, once the previous one has sent its last request
  assign take_row   = (!active || (request && next_group == 4'd14)) && (pending || row_start);
  assign row_waits  = row_start && !(take_row && !pending);
  assign start_y    = pending ? pending_y : row_y;
  assign start_word = {4'b0, start_y[5:1]} * 9'd15;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= (pending && !take_row) || row_waits;
    if (row_waits)
      pending_y <= row_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (take_row) begin
      active <= 1'b1;
    end else if (request && next_group == 4'd14) begin
      active <= 1'b0;
    end
    if (take_row) begin
      next_word  <= start_word;
      next_group <= '0;
      next_clear <= start_y[0];
    end else if (request) begin
      next_word  <= next_word + 1'b1;
      next_group <= next_group + 1'b1;
    end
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

  // bank request registers, held until granted
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic load;

    assign load = request && (bank == 1'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        mrd_valid[b] <= 1'b0;
      end else if (load) begin
        mrd_valid[b] <= 1'b1;
      end else if (mrd_grant[b]) begin
        mrd_valid[b] <= 1'b0;
      end
      if (load) begin
        mrd_addr[b]     <= next_word[8:1];
        mrd_clear[b]    <= next_clear;
        request_slot[b] <= tail;
        request_last[b] <= next_clear && next_group == 4'd14;
      end
    end

    // Granted requests wait for their data in a shift register, so the slot
    // that read data goes to comes straight from a flop.
    hdrf_merge_fifo #(.WIDTH(3), .DEPTH(SLOTS), .SHIFT(1'b1)) u_inflight (
      .clk   (clk),
      .rst   (rst),
      .push  (mrd_valid[b] && mrd_grant[b]),
      .wdata ({request_last[b], request_slot[b]}),
      .pop   (mrd_rvalid[b]),
      .rdata (inflight_head[b]),
      .empty (inflight_empty[b]),
      .full  (),
      .count ()
    );

    always_ff @(posedge clk) begin
      if (!rst && reset_seen)
        assert (!(mrd_rvalid[b] && inflight_empty[b])) else $error("hdrf_lane_fetch: read data with no request");
    end
  end

  // slot ring
  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      used      <= '0;
      slot_full <= '0;
    end else begin
      if (request)
        tail <= tail + 1'b1;
      if (word_done)
        head <= head + 1'b1;
      used <= used + 3'(request) - 3'(word_done);
      for (int s = 0; s < SLOTS; s++) begin
        if ((mrd_rvalid[0] && inflight_head[0][1:0] == 2'(s))
            || (mrd_rvalid[1] && inflight_head[1][1:0] == 2'(s)))
          slot_full[s] <= 1'b1;
        else if (word_done && head == 2'(s))
          slot_full[s] <= 1'b0;
      end
    end
    if (request)
      slot_group[tail] <= next_group;
    for (int b = 0; b < 2; b++) begin
      if (mrd_rvalid[b])
        slot_data[inflight_head[b][1:0]] <= mrd_rdata[b];
    end
  end

  assign word_ready = slot_full[head];
  assign word       = slot_data[head];
  assign word_group = slot_group[head];

  // last clearing read of the row returned
  always_ff @(posedge clk) begin
    if (rst)
      clear_done <= 1'b0;
    else
      clear_done <= (mrd_rvalid[0] && inflight_head[0][2])
                 || (mrd_rvalid[1] && inflight_head[1][2]);
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(word_done && !word_ready)) else $error("hdrf_lane_fetch: group done before its motion word");
      assert (!(row_start && pending && !take_row)) else $error("hdrf_lane_fetch: two rows waiting");
    end
  end

endmodule
