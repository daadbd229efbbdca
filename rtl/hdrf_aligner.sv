// The aligner keeps eight short rows in three RAMs (768 words of ten pixels,
// 96 words a slot) and attaches them to the long pixel words. Accesses go out
// in dispatch order, at most one a cycle, and a long word waits three cycles
// for its read data before it enters the buffer of its lane. Dispatch sends a
// long word only when every lane buffer has room for the words on their way,
// so nothing here stalls. A short row cut short keeps its length and reads as
// zeros beyond it, and a long row cut short is padded here while dispatch goes on.
// Dispatch skips a long row that starts while more than 16 padding words are
// still to be sent, so it never waits for a long padding.
module hdrf_aligner (
  input  logic                         clk,
  input  logic                         rst,
  // words, row starts and cut rows from dispatch
  input  logic [1:0]                   pix_valid,
  input  logic [1:0][23:0]             pix_data,
  input  logic [1:0][8:0]              pix_w,
  input  logic                         pix_long,
  input  logic [11:0]                  pix_y,
  input  logic                         pix_first,
  input  logic                         pix_tile_end,
  input  logic                         cmd_valid,
  input  logic                         cmd_long,
  input  logic [11:0]                  cmd_y,
  input  logic                         cmd_before,
  input  logic                         cut_valid,
  input  logic                         cut_long,
  input  logic [8:0]                   cut_count,
  output logic                         lane_space,
  output logic                         pad_busy,
  output logic                         pad_long,
  output logic                         lanes_idle,
  // lanes
  output logic [3:0]                   lane_valid,
  input  logic [3:0]                   lane_ready,
  output hdrf_pkg::lane_word_t [3:0]   lane_word,
  output logic                         align_miss
);

  import hdrf_pkg::*;

  localparam int BUFFER_DEPTH = 6;
  localparam logic [8:0] LAST_WORD = 9'd479;
  localparam logic [8:0] ROW_END = 9'd480;
  localparam logic [8:0] PAD_HOLD_END = 9'd464;

  function automatic logic [9:0] slot_base(input logic [2:0] slot);
    return 10'(slot) * 10'd96;
  endfunction

  // ---------------------------------------------------------------------------
  // slot tags and the row in progress

  logic [7:0]       slot_valid;
  logic [11:0]      slot_tag [8];
  logic [8:0]       slot_length [8];
  logic             row_hit;
  logic [2:0]       row_slot;
  logic [8:0]       row_length;
  logic [9:0]       row_address;
  logic [9:0]       row_address_next;
  logic [2:0]       row_position;
  logic [3:0][23:0] short_buffer;

  logic [7:0]       next_valid;
  logic             next_hit;
  logic [2:0]       next_slot;
  logic [8:0]       next_length;
  logic [9:0]       next_address;
  logic [2:0]       next_position;
  logic [3:0][23:0] next_buffer;
  logic             tag_write;
  logic             length_write;
  logic [2:0]       length_slot;
  logic [8:0]       length_value;
  logic             miss;

  // access of this cycle
  logic             access_valid;
  logic             access_write;
  logic [9:0]       access_address;
  logic [119:0]     access_data;

  // per word position in its RAM word, fresh read and end of its short row
  logic [1:0][2:0]  word_position;
  logic [1:0]       word_fresh;
  logic [1:0]       word_beyond;
  logic             word_hit;

  always_comb begin
    logic read_seen;
    logic read_second;

    next_valid    = slot_valid;
    next_hit      = row_hit;
    next_slot     = row_slot;
    next_length   = row_length;
    next_address  = row_address;
    next_position = row_position;
    next_buffer   = short_buffer;
    tag_write     = 1'b0;
    length_write  = 1'b0;
    length_slot   = row_slot;
    length_value  = ROW_END;
    miss          = 1'b0;

    access_valid   = 1'b0;
    access_write   = 1'b0;
    access_address = '0;
    access_data    = '0;
    word_position  = '0;
    word_fresh     = 2'b00;
    word_beyond    = 2'b00;
    word_hit       = row_hit;
    read_seen      = 1'b0;
    read_second    = 1'b0;

    // row start ahead of this cycle's words
    if (cmd_valid && cmd_before) begin
      next_slot     = cmd_y[2:0];
      next_address  = slot_base(cmd_y[2:0]);
      next_position = 3'd0;
      if (cmd_long) begin
        next_hit    = slot_valid[cmd_y[2:0]] && slot_tag[cmd_y[2:0]] == cmd_y;
        next_length = slot_length[cmd_y[2:0]];
        miss        = !next_hit;
      end else begin
        next_valid[cmd_y[2:0]] = 1'b0;
        tag_write              = 1'b1;
      end
    end
    word_hit = next_hit;

    for (int i = 0; i < 2; i++) begin
      if (pix_valid[i]) begin
        word_position[i] = next_position;
        word_beyond[i]   = pix_w[i] >= next_length;
        if (pix_long) begin
          if (next_position == 3'd0 && next_hit) begin
            access_valid = 1'b1;
            read_seen    = 1'b1;
            read_second  = i == 1;
          end
        end else if (next_position == 3'd4) begin
          access_valid = 1'b1;
          access_write = 1'b1;
          access_data  = {pix_data[i], next_buffer[3], next_buffer[2], next_buffer[1], next_buffer[0]};
        end else begin
          next_buffer[next_position[1:0]] = pix_data[i];
        end
        word_fresh[i] = read_seen;

        if (next_position == 3'd4) begin
          next_position = 3'd0;
          next_address  = next_address + 10'd1;
        end else begin
          next_position = next_position + 3'd1;
        end

        // A short row becomes valid with its last word, and a long row gives
        // its slot up after its last word.
        if (pix_w[i] == LAST_WORD) begin
          next_valid[next_slot] = !pix_long;
          if (!pix_long) begin
            length_write = 1'b1;
            length_slot  = next_slot;
            length_value = ROW_END;
          end
        end
      end
    end

    // A cut short row writes its last part word, zeros after its pixels, and
    // becomes valid with its length. Dispatch sends a cut in a cycle of its own.
    if (cut_valid) begin
      if (cut_long) begin
        next_valid[row_slot] = 1'b0;
      end else begin
        next_valid[row_slot] = 1'b1;
        length_write         = 1'b1;
        length_slot          = row_slot;
        length_value         = cut_count;
        if (row_position != 3'd0) begin
          access_valid = 1'b1;
          access_write = 1'b1;
          for (int p = 0; p < 4; p++) begin
            access_data[24*p +: 24] = 3'(p) < row_position ? short_buffer[p] : 24'd0;
          end
        end
      end
    end

    // A write never shares its cycle with a row start, because a row's first
    // two words are at positions 0 and 1, so its word is the row's current
    // one. A read is the first word of a row, the current word, or the next one
    // when the first word of the pair ends the current word.
    if (access_write) begin
      access_address = row_address;
    end else if (cmd_valid && cmd_before) begin
      access_address = slot_base(cmd_y[2:0]);
    end else if (read_second) begin
      access_address = row_address_next;
    end else begin
      access_address = row_address;
    end

    // row start after this cycle's words
    if (cmd_valid && !cmd_before) begin
      next_slot     = cmd_y[2:0];
      next_address  = slot_base(cmd_y[2:0]);
      next_position = 3'd0;
      if (cmd_long) begin
        next_hit    = next_valid[cmd_y[2:0]] && slot_tag[cmd_y[2:0]] == cmd_y;
        next_length = length_write && length_slot == cmd_y[2:0] ? length_value : slot_length[cmd_y[2:0]];
        miss        = !next_hit;
      end else begin
        next_valid[cmd_y[2:0]] = 1'b0;
        tag_write              = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid   <= '0;
      row_hit      <= 1'b0;
      row_slot     <= '0;
      row_length   <= ROW_END;
      row_address      <= '0;
      row_address_next <= 10'd1;
      row_position     <= '0;
      align_miss   <= 1'b0;
    end else begin
      slot_valid   <= next_valid;
      row_hit      <= next_hit;
      row_slot     <= next_slot;
      row_length   <= next_length;
      row_address      <= next_address;
      row_address_next <= next_address + 10'd1;
      row_position     <= next_position;
      align_miss   <= miss;
    end
    short_buffer <= next_buffer;
    if (tag_write) begin
      slot_tag[cmd_y[2:0]] <= cmd_y;
    end
    if (length_write) begin
      slot_length[length_slot] <= length_value;
    end
  end

  // ---------------------------------------------------------------------------
  // pad engine for a long row cut short

  logic             pad_active;
  logic [8:0]       pad_w;
  logic [11:0]      pad_y;
  logic             pad_first;
  logic             pad_tile_end;
  logic             pad_hit;
  logic [1:0]       pad_send;
  logic [3:0][3:0]  committed;

  assign pad_busy = pad_active || (cut_valid && cut_long);

  // More than 16 words still to send, counting a cut registered this cycle. The
  // engine's part is kept in a flop, because dispatch decides on it late in its cycle.
  logic pad_rest_long;

  assign pad_long = (cut_valid && cut_long && cut_count < PAD_HOLD_END) || pad_rest_long;

  // Dispatch sends no long word while the engine runs, so the buffer counts
  // here are exact and a pad word may take the last place.
  always_comb begin
    pad_send = 2'b00;
    if (pad_active && committed[pad_w[1:0]] < 4'(BUFFER_DEPTH)
        && committed[2'(pad_w[1:0] + 2'd1)] < 4'(BUFFER_DEPTH)) begin
      pad_send[0] = 1'b1;
      pad_send[1] = pad_w != LAST_WORD;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_active <= 1'b0;
    end else if (cut_valid && cut_long) begin
      pad_active <= 1'b1;
    end else if (pad_send[0] && pad_w >= LAST_WORD - 9'd1) begin
      pad_active <= 1'b0;
    end
    if (rst) begin
      pad_rest_long <= 1'b0;
    end else if (cut_valid && cut_long) begin
      pad_rest_long <= cut_count < PAD_HOLD_END;
    end else if (pad_send[0]) begin
      pad_rest_long <= pad_w + 9'd2 < PAD_HOLD_END;
    end
    if (cut_valid && cut_long) begin
      pad_w        <= cut_count;
      pad_y        <= pix_y;
      pad_first    <= pix_first;
      pad_tile_end <= pix_tile_end;
      pad_hit      <= row_hit;
    end else if (pad_send[0]) begin
      pad_w <= pad_w + 9'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // RAMs, with address and control from the flops beside each macro

  logic [2:0]             ram_ce;
  logic [2:0]             ram_we;
  logic [2:0][7:0]        ram_addr;
  logic [2:0][119:0]      ram_wdata;
  logic [2:0][127:0]      ram_rdata;
  logic [2:0][119:0]      read_data;

  for (genvar b = 0; b < 3; b++) begin : g_ram
    always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce[b] <= 1'b0;
      end else begin
        ram_ce[b] <= access_valid && access_address[9:8] == 2'(b);
      end
      ram_we[b]   <= access_write;
      ram_addr[b] <= access_address[7:0];
      if (access_write && access_address[9:8] == 2'(b)) begin
        ram_wdata[b] <= access_data;
      end
    end

    hdrf_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata ({8'b0, ram_wdata[b]}),
      .rdata (ram_rdata[b])
    );

    always_ff @(posedge clk) begin
      read_data[b] <= ram_rdata[b][119:0];
    end
  end

  // ---------------------------------------------------------------------------
  // long words wait for their read data

  typedef struct packed {
    logic [1:0]       valid;
    logic [1:0][23:0] data;
    logic [1:0][8:0]  w;
    logic [1:0][2:0]  position;
    logic [1:0]       fresh;
    logic [1:0]       beyond;
    logic             pad;
    logic             hit;
    logic [11:0]      y;
    logic             first;
    logic             tile_end;
    logic             read;
    logic [1:0]       read_bank;
  } stage_t;

  stage_t stage [3];
  stage_t stage_in;

  always_comb begin
    if (pad_active) begin
      stage_in.valid    = pad_send;
      stage_in.data     = '0;
      stage_in.w        = {pad_w + 9'd1, pad_w};
      stage_in.position = '0;
      stage_in.fresh    = 2'b00;
      stage_in.beyond   = 2'b11;
      stage_in.pad      = 1'b1;
      stage_in.hit      = pad_hit;
      stage_in.y        = pad_y;
      stage_in.first    = pad_first;
      stage_in.tile_end = pad_tile_end;
    end else begin
      stage_in.valid    = pix_long ? pix_valid : 2'b00;
      stage_in.data     = pix_data;
      stage_in.w        = pix_w;
      stage_in.position = word_position;
      stage_in.fresh    = word_fresh;
      stage_in.beyond   = word_beyond;
      stage_in.pad      = 1'b0;
      stage_in.hit      = word_hit;
      stage_in.y        = pix_y;
      stage_in.first    = pix_first;
      stage_in.tile_end = pix_tile_end;
    end
    stage_in.read      = access_valid && !access_write;
    stage_in.read_bank = access_address[9:8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        stage[s].valid <= 2'b00;
        stage[s].read  <= 1'b0;
      end
    end else begin
      stage[0].valid <= stage_in.valid;
      stage[0].read  <= stage_in.read;
      for (int s = 1; s < 3; s++) begin
        stage[s].valid <= stage[s-1].valid;
        stage[s].read  <= stage[s-1].read;
      end
    end
    {stage[0].data, stage[0].w, stage[0].position, stage[0].fresh, stage[0].beyond, stage[0].pad,
     stage[0].hit, stage[0].y, stage[0].first, stage[0].tile_end, stage[0].read_bank}
      <= {stage_in.data, stage_in.w, stage_in.position, stage_in.fresh, stage_in.beyond, stage_in.pad,
          stage_in.hit, stage_in.y, stage_in.first, stage_in.tile_end, stage_in.read_bank};
    for (int s = 1; s < 3; s++) begin
      {stage[s].data, stage[s].w, stage[s].position, stage[s].fresh, stage[s].beyond, stage[s].pad,
       stage[s].hit, stage[s].y, stage[s].first, stage[s].tile_end, stage[s].read_bank}
        <= {stage[s-1].data, stage[s-1].w, stage[s-1].position, stage[s-1].fresh, stage[s-1].beyond,
            stage[s-1].pad, stage[s-1].hit, stage[s-1].y, stage[s-1].first, stage[s-1].tile_end,
            stage[s-1].read_bank};
    end
  end

  // ---------------------------------------------------------------------------
  // join with the short pixels

  logic [119:0]     fresh_word;
  logic [119:0]     held_word;
  lane_word_t [1:0] joined;

  // Bank 3 is never read. It selects bank 2, so that the index stays in range.
  assign fresh_word = stage[2].read_bank[1] ? read_data[2] : read_data[stage[2].read_bank[0]];

  always_ff @(posedge clk) begin
    if (stage[2].read) begin
      held_word <= fresh_word;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [119:0] source;
      logic [23:0]  pair;
      source = stage[2].fresh[i] ? fresh_word : held_word;
      // Positions 5 to 7 never occur and read as position 4.
      pair   = stage[2].position[i][2] ? source[96 +: 24] : source[24*stage[2].position[i][1:0] +: 24];
      if (!stage[2].hit || stage[2].beyond[i]) begin
        pair = '0;
      end
      joined[i].long0       = stage[2].data[i][11:0];
      joined[i].long1       = stage[2].data[i][23:12];
      joined[i].short0      = pair[11:0];
      joined[i].short1      = pair[23:12];
      joined[i].short_ok    = stage[2].hit;
      joined[i].pad         = stage[2].pad;
      joined[i].y           = stage[2].y;
      joined[i].w           = stage[2].w[i];
      joined[i].frame_first = stage[2].first;
      joined[i].tile_end    = stage[2].tile_end;
    end
  end

  // ---------------------------------------------------------------------------
  // lane buffers and the room that dispatch may use

  logic [3:0]       lane_push;
  lane_word_t [3:0] lane_push_word;
  logic [3:0]       lane_pop;
  logic [3:0]       lane_sent;
  logic [3:0]       lane_sent_long;

  always_comb begin
    lane_push      = '0;
    lane_push_word = '0;
    lane_sent      = '0;
    lane_sent_long = '0;
    for (int i = 0; i < 2; i++) begin
      if (stage[2].valid[i]) begin
        lane_push[stage[2].w[i][1:0]]      = 1'b1;
        lane_push_word[stage[2].w[i][1:0]] = joined[i];
      end
      if (stage_in.valid[i]) begin
        lane_sent[stage_in.w[i][1:0]] = 1'b1;
      end
      if (pix_long && pix_valid[i]) begin
        lane_sent_long[pix_w[i][1:0]] = 1'b1;
      end
    end
  end

  assign lane_pop = lane_valid & lane_ready;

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

  for (genvar k = 0; k < 4; k++) begin : g_lane
    lane_word_t slot_word [BUFFER_DEPTH];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (lane_push[k]) begin
          write_pointer <= write_pointer == 3'(BUFFER_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
        end
        if (lane_pop[k]) begin
          read_pointer <= read_pointer == 3'(BUFFER_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
        end
        count         <= count + 4'(lane_push[k]) - 4'(lane_pop[k]);
      end
      if (lane_push[k]) begin
        slot_word[write_pointer] <= lane_push_word[k];
      end
    end

    // Pointers 6 and 7 never occur. They read entries 4 and 5, so that every
    // read stays in range.
    assign lane_valid[k] = count != 4'd0;
    assign lane_word[k]  = read_pointer[2] ? (read_pointer[0] ? slot_word[5] : slot_word[4]) : slot_word[read_pointer[1:0]];

    // words on their way count from the aligner's input to the pop
    always_ff @(posedge clk) begin
      if (rst) begin
        committed[k] <= '0;
      end else begin
        committed[k] <= committed[k] + 4'(lane_sent[k]) - 4'(lane_pop[k]);
      end
    end

    assert property (@(posedge clk) disable iff (rst || !reset_seen) !(lane_push[k] && count == 4'(BUFFER_DEPTH)))
      else $error("lane %0d buffer overflow", k);
  end

  // Dispatch decides one cycle before its words reach the count above, so the
  // room it sees leaves one place for a word decided in that cycle. The pad
  // engine's words are left out of this sum to keep it short, so the room
  // shows only from the cycle after the engine stops.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_space <= 1'b0;
    end else begin
      lane_space <= !pad_active;
      for (int k = 0; k < 4; k++) begin
        if (committed[k] + 4'(lane_sent_long[k]) - 4'(lane_pop[k]) > 4'(BUFFER_DEPTH - 2)) begin
          lane_space <= 1'b0;
        end
      end
    end
  end

  // No long or padding word is on its way to the lanes, so every word before
  // this cycle has looked up its threshold.
  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_idle <= 1'b0;
    end else begin
      lanes_idle <= !pad_busy && stage_in.valid == 2'b00 && committed == '0;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(access_write && cmd_valid && cmd_before))
    else $error("aligner write in the cycle of a row start");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(access_valid && access_address > 10'd767))
    else $error("aligner address out of range");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(pad_active && pix_long && pix_valid != 2'b00))
    else $error("long word from dispatch while a cut row is padded");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) cut_valid |-> pix_valid == 2'b00 && !cmd_valid)
    else $error("cut row shares its cycle");

endmodule
