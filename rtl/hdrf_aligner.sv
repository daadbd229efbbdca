// The aligner keeps eight short rows in three RAMs (768 words of ten pixels,
// 96 words a slot) and attaches them to the long pixel words, which wait three
// cycles for their read data before they enter the buffer of their lane.
// Dispatch sends in one cycle the words, cut and row starts of one entry, and
// sends a long word only when every lane buffer has room for it, so nothing
// here stalls. A long row cut short is padded here while dispatch goes on.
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
  input  logic [1:0]                   cmd_valid,
  input  logic [1:0]                   cmd_long,
  input  logic [1:0][11:0]             cmd_y,
  input  logic                         cmd_before,
  input  logic                         cmd_ended,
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
  logic [7:0][11:0] slot_tag;
  logic [7:0][8:0]  slot_length;
  logic             row_hit;
  logic [2:0]       row_slot;
  logic [8:0]       row_length;
  logic [9:0]       row_address;
  logic [9:0]       row_address_next;
  logic [2:0]       row_position;
  logic [3:0][23:0] short_buffer;

  logic [7:0]       next_valid;
  logic [7:0][11:0] next_tag;
  logic [7:0][8:0]  next_slot_length;
  logic             next_hit;
  logic [2:0]       next_slot;
  logic [8:0]       next_length;
  logic [9:0]       next_address;
  logic [2:0]       next_position;
  logic [3:0][23:0] next_buffer;
  logic             miss;
  logic             miss_twice;
  logic             cut_hit;

  // accesses of the words and of a cut short row
  logic             word_access;
  logic             word_write;
  logic [9:0]       word_address;
  logic [119:0]     word_data;
  logic             cut_write;
  logic [119:0]     cut_data;

  // per word position in its RAM word, fresh read and end of its short row
  logic [1:0][2:0]  word_position;
  logic [1:0]       word_fresh;
  logic [1:0]       word_beyond;
  logic             word_hit;

  // The entry's parts come in stream order: the cut of the row in progress and
  // the first row start, ahead of the words when cmd_before is set and behind
  // them otherwise, then the end of that row after no word and the second row
  // start. Only two of them reach the RAM: a word access and the last part word
  // of a cut short row.
  always_comb begin
    logic       ahead;
    logic       read_seen;
    logic       read_second;
    logic       second;
    logic       ends;
    logic       ends_long;
    logic [8:0] ends_count;
    logic [2:0] slot;
    logic       ahead_empty;

    next_valid       = slot_valid;
    next_tag         = slot_tag;
    next_slot_length = slot_length;
    next_hit         = row_hit;
    next_slot        = row_slot;
    next_length      = row_length;
    next_address     = row_address;
    next_position    = row_position;
    next_buffer      = short_buffer;
    miss             = 1'b0;
    miss_twice       = 1'b0;
    cut_hit          = row_hit;

    word_access   = 1'b0;
    word_write    = 1'b0;
    word_address  = row_address;
    word_data     = '0;
    cut_write     = 1'b0;
    cut_data      = '0;
    word_position = '0;
    word_fresh    = 2'b00;
    word_beyond   = 2'b00;
    word_hit      = row_hit;
    read_seen     = 1'b0;
    read_second   = 1'b0;
    ahead         = cmd_valid[0] && cmd_before;

    // A row started ahead of the words has only its first word here, so that
    // word is beyond the short row only if it has no pixel. This is the
    // length that the start below takes, found without the start's chain.
    slot        = cmd_y[0][2:0];
    ahead_empty = cut_valid && !cut_long && row_slot == slot ? cut_count == 9'd0 : slot_length[slot] == 9'd0;

    for (int step = 0; step < 4; step++) begin
      second     = step == 3;
      ends       = second ? cmd_ended : cut_valid;
      ends_long  = second ? cmd_long[0] : cut_long;
      ends_count = second ? 9'd0 : cut_count;
      slot       = cmd_y[second][2:0];

      if (step == 1) begin
        // words
        word_hit = next_hit;
        for (int i = 0; i < 2; i++) begin
          if (pix_valid[i]) begin
            word_position[i] = next_position;
            word_beyond[i]   = ahead ? ahead_empty : pix_w[i] >= next_length;
            if (pix_long) begin
              if (next_position == 3'd0 && next_hit) begin
                word_access = 1'b1;
                read_seen   = 1'b1;
                read_second = i == 1;
              end
            end else if (next_position == 3'd4) begin
              word_access = 1'b1;
              word_write  = 1'b1;
              word_data   = {pix_data[i], next_buffer[3], next_buffer[2], next_buffer[1], next_buffer[0]};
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
            end
          end
        end
      end else if (step == 3 || (step == 0) == ahead) begin
        // A cut long row gives its slot up. A cut short row writes its last
        // part word, zeros after its pixels, and becomes valid with its length.
        if (ends) begin
          if (ends_long) begin
            next_valid[next_slot] = 1'b0;
            cut_hit               = next_hit;
          end else begin
            next_valid[next_slot]       = 1'b1;
            next_slot_length[next_slot] = ends_count;
            if (next_position != 3'd0) begin
              cut_write = 1'b1;
              for (int p = 0; p < 4; p++) begin
                cut_data[24*p +: 24] = 3'(p) < next_position ? next_buffer[p] : 24'd0;
              end
            end
          end
        end

        if (cmd_valid[second]) begin
          next_slot     = slot;
          next_address  = slot_base(slot);
          next_position = 3'd0;
          if (cmd_long[second]) begin
            next_hit    = next_valid[slot] && next_tag[slot] == cmd_y[second];
            next_length = next_slot_length[slot];
            miss_twice  = miss && !next_hit;
            miss        = miss || !next_hit;
          end else begin
            // A short row takes the whole length until a cut sets its own, so
            // that its last word leaves the length as it is.
            next_valid[slot]       = 1'b0;
            next_tag[slot]         = cmd_y[second];
            next_slot_length[slot] = ROW_END;
          end
        end
      end
    end

    // A write of the words never meets a row start ahead of them, because a
    // row's first two words are at positions 0 and 1, so it is at the row's
    // current word. So is the last part word of a cut, which follows no write
    // of the words. A read is the first word of a row, the current word, or
    // the next one when the first word of the pair ends the current word.
    if (word_write) begin
      word_address = row_address;
    end else if (ahead) begin
      word_address = slot_base(cmd_y[0][2:0]);
    end else if (read_second) begin
      word_address = row_address_next;
    end else begin
      word_address = row_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid       <= '0;
      row_hit          <= 1'b0;
      row_slot         <= '0;
      row_length       <= ROW_END;
      row_address      <= '0;
      row_address_next <= 10'd1;
      row_position     <= '0;
      align_miss       <= 1'b0;
    end else begin
      slot_valid       <= next_valid;
      row_hit          <= next_hit;
      row_slot         <= next_slot;
      row_length       <= next_length;
      row_address      <= next_address;
      row_address_next <= next_address + 10'd1;
      row_position     <= next_position;
      align_miss       <= miss;
    end
    short_buffer <= next_buffer;
    slot_tag     <= next_tag;
    slot_length  <= next_slot_length;
  end

  // ---------------------------------------------------------------------------
  // RAM port
  //
  // A cut short row ahead of a long row whose first word reads in the same
  // cycle keeps its last part word for one cycle and writes it then, when no
  // word can reach the RAM: the long row's next words are at positions 1 and
  // 2, and a control word behind them starts the padding of that row. If the
  // read is for the kept word itself, it takes the word from the hold instead,
  // as bank 3.

  logic         hold_valid;
  logic [9:0]   hold_address;
  logic [119:0] hold_data;
  logic         defer;
  logic         bypass;
  logic         ram_valid;
  logic         ram_write;
  logic [9:0]   ram_address;
  logic [119:0] ram_data;

  assign defer  = cut_write && word_access;
  assign bypass = defer && word_address == row_address;

  always_comb begin
    ram_valid   = 1'b0;
    ram_write   = 1'b0;
    ram_address = word_address;
    ram_data    = word_data;
    if (hold_valid) begin
      ram_valid   = 1'b1;
      ram_write   = 1'b1;
      ram_address = hold_address;
      ram_data    = hold_data;
    end else if (cut_write && !word_access) begin
      ram_valid   = 1'b1;
      ram_write   = 1'b1;
      ram_address = row_address;
      ram_data    = cut_data;
    end else if (word_access && !bypass) begin
      ram_valid = 1'b1;
      ram_write = word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= defer;
    end
    if (defer) begin
      hold_address <= row_address;
      hold_data    <= cut_data;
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
  logic             long_cut;
  logic [8:0]       long_cut_count;

  // Dispatch cuts at most one long row a cycle, either the row in progress or
  // the long row that it started in that cycle and ended after no word.
  assign long_cut       = (cut_valid && cut_long) || (cmd_ended && cmd_long[0]);
  assign long_cut_count = cut_valid && cut_long ? cut_count : 9'd0;

  // The engine runs, and has more than 16 words still to send. Both are flops,
  // because dispatch decides on them late in its cycle, and dispatch adds the
  // cut that it registered in the last cycle itself.
  logic pad_rest_long;

  assign pad_busy = pad_active;
  assign pad_long = pad_rest_long;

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
    end else if (long_cut) begin
      pad_active <= 1'b1;
    end else if (pad_send[0] && pad_w >= LAST_WORD - 9'd1) begin
      pad_active <= 1'b0;
    end
    if (rst) begin
      pad_rest_long <= 1'b0;
    end else if (long_cut) begin
      pad_rest_long <= long_cut_count < PAD_HOLD_END;
    end else if (pad_send[0]) begin
      pad_rest_long <= pad_w + 9'd2 < PAD_HOLD_END;
    end
    if (long_cut) begin
      pad_w        <= long_cut_count;
      pad_y        <= pix_y;
      pad_first    <= pix_first;
      pad_tile_end <= pix_tile_end;
      pad_hit      <= cut_hit;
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
        ram_ce[b] <= ram_valid && ram_address[9:8] == 2'(b);
      end
      ram_we[b]   <= ram_write;
      ram_addr[b] <= ram_address[7:0];
      if (ram_write && ram_address[9:8] == 2'(b)) begin
        ram_wdata[b] <= ram_data;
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
    stage_in.read      = word_access && !word_write;
    stage_in.read_bank = bypass ? 2'd3 : word_address[9:8];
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

  // Bank 3 is the held part word of a cut short row, which stays in place
  // until the read that took it has passed.
  always_comb begin
    case (stage[2].read_bank)
      2'd0:    fresh_word = read_data[0];
      2'd1:    fresh_word = read_data[1];
      2'd2:    fresh_word = read_data[2];
      default: fresh_word = hold_data;
    endcase
  end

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
      lanes_idle <= !pad_active && !long_cut && stage_in.valid == 2'b00 && committed == '0;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(hold_valid && (word_access || cut_write)))
    else $error("aligner access in the cycle of a held write");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(cut_write && word_write))
    else $error("aligner write of the words in the cycle of a cut");

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   !(defer && (stage[0].read && stage[0].read_bank == 2'd3 || stage[1].read && stage[1].read_bank == 2'd3)))
    else $error("held part word replaced before its read");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(ram_valid && ram_address > 10'd767))
    else $error("aligner address out of range");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(pad_active && pix_long && pix_valid != 2'b00))
    else $error("long word from dispatch while a cut row is padded");

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   !(pad_active && long_cut) && !(cut_valid && cut_long && cmd_ended && cmd_long[0]))
    else $error("long row cut while a padding runs");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !miss_twice)
    else $error("two long rows start in one cycle");

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   cmd_valid[0] && cmd_before |-> pix_valid[1] == 1'b0 && (!pix_valid[0] || pix_w[0] == 9'd0))
    else $error("words after a row start that are not its first word");

endmodule
