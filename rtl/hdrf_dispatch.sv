// Dispatch decodes one capture FIFO entry (two words) a cycle in stream order,
// and one decision stage that keeps the row, frame and resync state makes every
// decision for both words. A two-entry buffer keeps rd_ready on a flop, a
// predecode stage splits each event address ahead of the decision, and the
// event checks that need no state run one stage after it. The decision stage
// holds its entry while the motion band is busy, and holds a long pixel word
// while the aligner pads a cut row or the lane buffers are full. A long row that
// starts while more than 16 words of a padding are still to be sent is skipped,
// so that its words never wait for a long padding.
module hdrf_dispatch (
  input  logic                  clk,
  input  logic                  rst,
  // capture FIFO
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [68:0]           rd_entry,
  input  logic                  port_reset,
  // configuration
  input  logic                  pending_valid,
  input  logic                  pending_now,
  input  logic [15:0]           pending_frame,
  input  logic                  pending_update,
  input  logic [1:0]            pending_pol_mask,
  input  logic [8:0]            pending_max_age,
  input  logic [11:0]           pending_rows,
  input  logic [1:0]            active_pol_mask,
  input  logic [8:0]            active_max_age,
  input  logic [11:0]           active_rows,
  output logic                  cfg_apply,
  // motion band
  input  logic [10:0]           band_head,
  input  logic                  band_clearing,
  input  logic [10:0]           band_clear_row,
  input  logic [31:0][5:0]      band_epoch,
  input  logic [31:0]           band_gen,
  input  logic                  band_busy,
  output logic                  band_row_start,
  output logic                  band_row_reset,
  output logic [10:0]           band_row,
  output logic                  band_sof_clear,
  // pixel words and row starts to the aligner
  input  logic                  lane_space,
  input  logic                  pad_busy,
  input  logic                  pad_long,
  output logic [1:0]            pix_valid,
  output logic [1:0][23:0]      pix_data,
  output logic [1:0][8:0]       pix_w,
  output logic                  pix_long,
  output logic [11:0]           pix_y,
  output logic                  pix_first,
  output logic                  pix_tile_end,
  output logic                  cmd_valid,
  output logic                  cmd_long,
  output logic [11:0]           cmd_y,
  output logic                  cmd_before,
  output logic                  cut_valid,
  output logic                  cut_long,
  output logic [8:0]            cut_count,
  // events to the bank queues, entry = {gen, address, nibble}
  output logic [1:0]            push_valid,
  output logic [1:0][2:0]       push_bank,
  output logic [1:0][11:0]      push_entry,
  output logic [15:0]           frame_number,
  // counter strobes
  output logic [1:0]            event_accept,
  output logic [1:0]            event_discard,
  output logic                  row_padded,
  output logic                  frame_broken,
  output logic                  frame_taken
);

  import hdrf_pkg::*;

  localparam logic [1:0] ROW_NONE = 2'd0;
  localparam logic [1:0] ROW_SHORT = 2'd1;
  localparam logic [1:0] ROW_LONG = 2'd2;
  localparam logic [1:0] ROW_SKIP = 2'd3;
  localparam logic [8:0] ROW_END = 9'd480;

  typedef struct packed {
    logic        is_event;
    logic        is_pixel;
    logic        is_ctrl;
    logic        is_sof;
    logic        is_eof;
    logic        is_srow;
    logic        is_lrow;
    logic [31:0] data;
    logic        x_ok;
    logic [2:0]  bank;
    logic [7:0]  addr;
    logic [2:0]  nibble;
  } word_t;

  function automatic word_t predecode(input logic [33:0] raw);
    word_t      word;
    logic [3:0] opcode;
    logic [8:0] cell_column;
    logic [4:0] slot;
    logic [8:0] lane_word;

    word.data     = raw[31:0];
    word.is_event = raw[33:32] == TAG_EVENT;
    word.is_pixel = raw[33:32] == TAG_PIXELS;
    word.is_ctrl  = raw[33:32] == TAG_CONTROL;
    opcode        = raw[31:28];
    word.is_sof   = word.is_ctrl && opcode == OP_FRAME_START;
    word.is_eof   = word.is_ctrl && opcode == OP_FRAME_END;
    word.is_srow  = word.is_ctrl && opcode == OP_SHORT_ROW;
    word.is_lrow  = word.is_ctrl && opcode == OP_LONG_ROW;

    // event word, x in 31:22 and y in 21:10
    word.x_ok   = raw[31:22] <= 10'd959;
    cell_column = raw[31:23];
    slot        = raw[15:11];
    lane_word   = {slot, 4'b0} - {4'b0, slot} + {5'b0, cell_column[8:5]};
    word.nibble = cell_column[4:2];
    word.bank   = {cell_column[1:0], lane_word[0]};
    word.addr   = lane_word[8:1];
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // input buffer

  logic [1:0]       buffer_count;
  logic [68:0]      buffer_entry [2];
  logic             buffer_write;
  logic             buffer_read;
  logic [68:0]      buffer_head;
  logic             buffer_push;
  logic             buffer_pop;
  logic             port_reset_seen;

  assign rd_ready    = buffer_count != 2'd2;
  assign buffer_push = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_reset_seen <= 1'b0;
    end else begin
      port_reset_seen <= port_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || port_reset_seen) begin
      buffer_count <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      buffer_write <= buffer_write ^ buffer_push;
      buffer_read  <= buffer_read ^ buffer_pop;
    end
    if (buffer_push) begin
      buffer_entry[buffer_write] <= rd_entry;
    end
  end

  assign buffer_head = buffer_entry[buffer_read];

  // ---------------------------------------------------------------------------
  // predecode stage

  logic             entry_valid;
  logic             entry_lost;
  logic             entry_done0;
  word_t [1:0]      entry_word;
  logic             entry_same_row;
  logic             entry_same_slot;
  logic [1:0]       entry_sof_due;
  logic             entry_due_stale;
  logic             rows_differ;

  logic             consume;
  logic             done0;
  logic             lost_handled;
  logic             entry_load;
  word_t [1:0]      next_word;
  logic [1:0][15:0] frame_distance;
  logic             band_hold;

  assign entry_load = buffer_count != 2'd0 && (!entry_valid || consume);
  assign buffer_pop = entry_load;

  always_comb begin
    next_word[0] = predecode(buffer_head[33:0]);
    next_word[1] = predecode(buffer_head[67:34]);
    for (int i = 0; i < 2; i++) begin
      frame_distance[i] = entry_word[i].data[15:0] - pending_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || port_reset_seen) begin
      entry_valid <= 1'b0;
    end else if (entry_load) begin
      entry_valid <= 1'b1;
    end else if (consume) begin
      entry_valid <= 1'b0;
    end
    if (entry_load) begin
      entry_lost      <= buffer_head[68];
      entry_done0     <= 1'b0;
      entry_word      <= next_word;
      entry_same_row  <= buffer_head[55:45] == buffer_head[11:1];
      entry_same_slot <= buffer_head[49:45] == buffer_head[5:1];
    end else begin
      if (lost_handled) begin
        entry_lost <= 1'b0;
      end
      if (done0) begin
        entry_done0 <= 1'b1;
      end
    end

    // Recomputed every cycle from the entry held, so a start of frame waits one
    // cycle after its entry arrives or the pending snapshot changes.
    for (int i = 0; i < 2; i++) begin
      entry_sof_due[i] <= pending_valid && (pending_now || !frame_distance[i][15]);
    end
    entry_due_stale <= entry_load || pending_update || cfg_apply;
    rows_differ     <= pending_rows != active_rows;
  end

  // ---------------------------------------------------------------------------
  // band position of each event word. Band commands are registered on their
  // way to band control, so a row that started in the last cycle is taken out
  // of the band here until band control shows it.

  logic [1:0] event_in_band;
  logic [1:0] event_gen;
  logic       band_started_last;

  assign band_started_last = band_row_start && !band_row_reset;
  assign band_hold         = band_busy || band_row_reset || band_sof_clear;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [11:0] y;
      y = entry_word[i].data[21:10];
      event_in_band[i] = band_epoch[y[5:1]] == y[11:6]
                         && !(band_clearing && y[11:1] == band_clear_row)
                         && !(band_started_last && y[11:1] == band_row);
      event_gen[i] = band_gen[y[5:1]] ^ (band_started_last && y[5:1] == band_row[4:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // decision stage

  logic        sync;
  logic        frame_open;
  logic [1:0]  row_kind;
  logic [8:0]  row_count;
  logic [11:0] row_y;
  logic [8:0]  row_time;
  logic        row_first;
  logic        row_tile_end;
  logic        row_open;
  logic        row_last;
  logic        first_pending;
  logic        clear_flag;

  logic        next_sync;
  logic        next_frame_open;
  logic [1:0]  next_kind;
  logic [8:0]  next_count;
  logic [11:0] next_y;
  logic [8:0]  next_time;
  logic        next_first;
  logic        next_tile_end;
  logic        next_first_pending;
  logic        next_clear_flag;
  logic [15:0] next_frame;

  // decided words, registered below
  logic [1:0]       decided_pix_valid;
  logic [1:0][23:0] decided_pix_data;
  logic [1:0][8:0]  decided_pix_w;
  logic             decided_pix_long;
  logic [11:0]      decided_pix_y;
  logic             decided_pix_first;
  logic             decided_pix_tile_end;
  logic             decided_cmd_valid;
  logic             decided_cmd_long;
  logic [11:0]      decided_cmd_y;
  logic             decided_cmd_before;
  logic [1:0]       decided_event;
  logic [1:0]       decided_in_band;
  logic [1:0]       decided_gen;
  logic [1:0]       decided_pol_mask;
  logic [8:0]       decided_max_age;
  logic [11:0]      decided_rows;
  logic [8:0]       decided_time;
  logic             decided_band_start;
  logic             decided_band_reset;
  logic [10:0]      decided_band_row;
  logic             decided_sof_clear;
  logic             decided_cut_valid;
  logic             decided_cut_long;
  logic [8:0]       decided_cut_count;
  logic             decided_padded;
  logic             decided_broken;
  logic             decided_frame;

  always_comb begin
    logic        stop;
    logic        handled;
    logic        stop_after;
    logic [1:0]  taken;
    logic        pending_left;
    logic        band_ready;
    logic        sof_ready;
    logic        band_started;
    logic [1:0]  cfg_pol_mask;
    logic [8:0]  cfg_max_age;
    logic [11:0] cfg_rows;
    logic        pix_index;
    logic        apply;
    logic        clear;
    logic        open;
    word_t       word;

    stop         = 1'b0;
    handled      = 1'b0;
    stop_after   = 1'b0;
    taken        = 2'b00;
    pending_left = pending_valid;
    band_ready   = !band_clearing && !band_started_last;
    sof_ready    = !band_started_last;
    band_started = 1'b0;
    cfg_pol_mask = active_pol_mask;
    cfg_max_age  = active_max_age;
    cfg_rows     = active_rows;
    pix_index    = 1'b0;
    apply        = 1'b0;
    clear        = 1'b0;
    open         = row_open;
    word         = entry_word[0];

    next_sync          = sync;
    next_frame_open    = frame_open;
    next_kind          = row_kind;
    next_count         = row_count;
    next_y             = row_y;
    next_time          = row_time;
    next_first         = row_first;
    next_tile_end      = row_tile_end;
    next_first_pending = first_pending;
    next_clear_flag    = clear_flag;
    next_frame         = frame_number;

    consume      = 1'b0;
    done0        = 1'b0;
    lost_handled = 1'b0;
    cfg_apply    = 1'b0;

    decided_band_start = 1'b0;
    decided_band_reset = 1'b0;
    decided_band_row   = '0;
    decided_sof_clear  = 1'b0;

    decided_pix_valid    = 2'b00;
    decided_pix_data     = '0;
    decided_pix_w        = '0;
    decided_pix_long     = row_kind == ROW_LONG;
    decided_pix_y        = row_y;
    decided_pix_first    = row_first;
    decided_pix_tile_end = row_tile_end;
    decided_cmd_valid    = 1'b0;
    decided_cmd_long     = 1'b0;
    decided_cmd_y        = '0;
    decided_cmd_before   = 1'b0;
    decided_event        = 2'b00;
    decided_in_band      = event_in_band;
    decided_gen          = event_gen;
    decided_pol_mask     = active_pol_mask;
    decided_max_age      = active_max_age;
    decided_rows         = active_rows;
    decided_time         = row_time;
    decided_cut_valid    = 1'b0;
    decided_cut_long     = row_kind == ROW_LONG;
    decided_cut_count    = row_count;
    decided_padded       = 1'b0;
    decided_broken       = 1'b0;
    decided_frame        = 1'b0;

    // A port reset breaks the frame only between its start and its end.
    // Entries still buffered are dropped.
    if (port_reset_seen) begin
      decided_broken  = frame_open;
      next_sync       = 1'b0;
      next_frame_open = 1'b0;
      next_clear_flag = 1'b1;
    end

    // A row cut short ends here. The aligner pads a long row in the
    // background and keeps the length of a short row, so dispatch goes on with
    // the next word in the following cycle. A long row waits until the padding
    // of the one before has finished, and if the port reset is over by then,
    // the next control word cuts it.
    if (port_reset_seen) begin
      if (row_open && (row_kind != ROW_LONG || !pad_busy)) begin
        decided_cut_valid = row_kind != ROW_SKIP;
        decided_padded    = row_kind != ROW_SKIP;
        next_count        = ROW_END;
      end
    end else if (entry_valid && !band_hold && entry_lost) begin
      // A control word was lost before this entry. End the frame and the row,
      // and take the words next cycle with dispatch out of step.
      if (!(row_open && row_kind == ROW_LONG && pad_busy)) begin
        decided_broken  = sync;
        next_sync       = 1'b0;
        next_frame_open = 1'b0;
        next_clear_flag = 1'b1;
        lost_handled    = 1'b1;
        if (row_open) begin
          decided_cut_valid = row_kind != ROW_SKIP;
          decided_padded    = row_kind != ROW_SKIP;
          next_count        = ROW_END;
        end
      end
    end else if (entry_valid && !band_hold) begin
      for (int i = 0; i < 2; i++) begin
        word       = entry_word[i];
        handled    = 1'b1;
        stop_after = 1'b0;
        if (i == 0 && entry_done0) begin
          handled = 1'b1;
        end else if (stop) begin
          handled = 1'b0;
        end else if (word.is_ctrl) begin
          if (open) begin
            // row cut short, ended in a cycle of its own before this word
            handled = 1'b0;
            if (decided_pix_valid == 2'b00 && !decided_cmd_valid
                && (next_kind != ROW_LONG || !pad_busy)) begin
              // a skipped row ends without padding
              if (next_kind != ROW_SKIP) begin
                decided_cut_valid = 1'b1;
                decided_padded    = 1'b1;
              end
              decided_cut_count = next_count;
              next_count        = ROW_END;
              open              = 1'b0;
            end
          end else if (word.is_sof) begin
            apply = pending_left && entry_sof_due[i];
            clear = next_clear_flag || (apply && rows_differ);
            // The clear does not wait for the lanes to finish a row that
            // leaves the band. The banks turn its remaining clearing reads
            // into plain reads once the flags are cleared.
            if (entry_due_stale || (clear && !sof_ready)) begin
              handled = 1'b0;
            end else begin
              decided_frame      = 1'b1;
              next_frame         = word.data[15:0];
              next_sync          = 1'b1;
              next_frame_open    = 1'b1;
              next_kind          = ROW_NONE;
              open               = 1'b0;
              next_first_pending = 1'b1;
              if (apply) begin
                cfg_apply    = 1'b1;
                pending_left = 1'b0;
                cfg_pol_mask = pending_pol_mask;
                cfg_max_age  = pending_max_age;
                cfg_rows     = pending_rows;
              end
              if (clear) begin
                decided_sof_clear = 1'b1;
                next_clear_flag   = 1'b0;
                stop_after        = 1'b1;
              end
            end
          end else if (!next_sync) begin
            handled = 1'b1;
          end else if (word.is_lrow && pad_long) begin
            // A skipped row keeps its row time for the events and is counted
            // with the padded rows. Nothing of it reaches the aligner or the band.
            next_kind      = ROW_SKIP;
            next_count     = 9'd0;
            open           = 1'b1;
            next_time      = word.data[20:12];
            decided_padded = 1'b1;
          end else if (word.is_lrow || word.is_srow) begin
            if (word.is_lrow && word.data[0] && !band_ready) begin
              handled = 1'b0;
            end else begin
              if (word.is_lrow && word.data[0]) begin
                // second long row of a cell row, which leaves the band
                decided_band_start = 1'b1;
                decided_band_row   = word.data[11:1];
                band_ready         = 1'b0;
                sof_ready          = 1'b0;
                if (word.data[11:1] != band_head) begin
                  decided_band_reset = 1'b1;
                  stop_after         = 1'b1;
                end else begin
                  band_started = 1'b1;
                end
              end
              next_kind     = word.is_lrow ? ROW_LONG : ROW_SHORT;
              next_count    = 9'd0;
              open          = 1'b1;
              next_y        = word.data[11:0];
              next_time     = word.data[20:12];
              next_tile_end = &word.data[4:0] || (word.data[11:0] + 12'd1 == cfg_rows);
              if (word.is_lrow) begin
                next_first         = next_first_pending;
                next_first_pending = 1'b0;
              end
              decided_cmd_valid  = 1'b1;
              decided_cmd_long   = word.is_lrow;
              decided_cmd_y      = word.data[11:0];
              decided_cmd_before = decided_pix_valid == 2'b00;
            end
          end else begin
            // end of frame and unknown opcodes end the row
            next_kind = ROW_NONE;
            open      = 1'b0;
            if (word.is_eof) begin
              next_frame_open = 1'b0;
            end
          end
        end else if (word.is_pixel) begin
          if (next_sync && open) begin
            if (next_kind == ROW_LONG && (!lane_space || pad_busy)) begin
              handled = 1'b0;
            end else begin
              if (next_kind != ROW_SKIP) begin
                decided_pix_valid[pix_index] = 1'b1;
                decided_pix_data[pix_index]  = word.data[23:0];
                decided_pix_w[pix_index]     = next_count;
                decided_pix_long             = next_kind == ROW_LONG;
                decided_pix_y                = next_y;
                decided_pix_first            = next_first;
                decided_pix_tile_end         = next_tile_end;
                pix_index                    = 1'b1;
              end
              next_count                   = next_count + 9'd1;
              // only a second word can follow, and it sees the first one's count
              open                         = open && !row_last;
            end
          end
        end else if (word.is_event) begin
          if (next_sync) begin
            decided_event[i] = 1'b1;
            decided_pol_mask = cfg_pol_mask;
            decided_max_age  = cfg_max_age;
            decided_rows     = cfg_rows;
            decided_time     = next_time;
            if (i == 1 && band_started) begin
              decided_in_band[1] = event_in_band[1] && !entry_same_row;
              decided_gen[1]     = event_gen[1] ^ entry_same_slot;
            end
          end
        end

        if (handled && !stop) begin
          taken[i] = 1'b1;
        end
        if (!handled || stop_after) begin
          stop = 1'b1;
        end
      end

      consume = taken == 2'b11;
      done0   = taken[0] && !taken[1];
    end
  end

  // state registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sync          <= 1'b0;
      frame_open    <= 1'b0;
      row_kind      <= ROW_NONE;
      row_count     <= ROW_END;
      row_y         <= '0;
      row_time      <= '0;
      row_first     <= 1'b0;
      row_tile_end  <= 1'b0;
      row_open      <= 1'b0;
      row_last      <= 1'b0;
      first_pending <= 1'b0;
      clear_flag    <= 1'b1;
      frame_number  <= '0;
    end else begin
      sync          <= next_sync;
      frame_open    <= next_frame_open;
      row_kind      <= next_kind;
      row_count     <= next_count;
      row_y         <= next_y;
      row_time      <= next_time;
      row_first     <= next_first;
      row_tile_end  <= next_tile_end;
      row_open      <= next_kind != ROW_NONE && next_count != ROW_END;
      row_last      <= next_count == ROW_END - 9'd1;
      first_pending <= next_first_pending;
      clear_flag    <= next_clear_flag;
      frame_number  <= next_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // decided words

  logic [1:0]       check_valid;
  word_t [1:0]      check_word;
  logic [1:0]       check_in_band;
  logic [1:0]       check_gen;
  logic [1:0]       check_pol_mask;
  logic [8:0]       check_max_age;
  logic [11:0]      check_rows;
  logic [8:0]       check_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid    <= 2'b00;
      cmd_valid    <= 1'b0;
      cut_valid    <= 1'b0;
      check_valid  <= 2'b00;
      row_padded   <= 1'b0;
      frame_broken <= 1'b0;
      frame_taken  <= 1'b0;
      band_row_start <= 1'b0;
      band_row_reset <= 1'b0;
      band_sof_clear <= 1'b0;
    end else begin
      band_row_start <= decided_band_start;
      band_row_reset <= decided_band_reset;
      band_sof_clear <= decided_sof_clear;
      pix_valid    <= decided_pix_valid;
      cmd_valid    <= decided_cmd_valid;
      cut_valid    <= decided_cut_valid;
      check_valid  <= decided_event;
      row_padded   <= decided_padded;
      frame_broken <= decided_broken;
      frame_taken  <= decided_frame;
    end
    band_row       <= decided_band_row;
    pix_data       <= decided_pix_data;
    pix_w          <= decided_pix_w;
    pix_long       <= decided_pix_long;
    pix_y          <= decided_pix_y;
    pix_first      <= decided_pix_first;
    pix_tile_end   <= decided_pix_tile_end;
    cmd_long       <= decided_cmd_long;
    cmd_y          <= decided_cmd_y;
    cmd_before     <= decided_cmd_before;
    cut_long       <= decided_cut_long;
    cut_count      <= decided_cut_count;
    check_word     <= entry_word;
    check_in_band  <= decided_in_band;
    check_gen      <= decided_gen;
    check_pol_mask <= decided_pol_mask;
    check_max_age  <= decided_max_age;
    check_rows     <= decided_rows;
    check_time     <= decided_time;
  end

  // ---------------------------------------------------------------------------
  // event checks (polarity, age, range, band), all discarding by rule

  logic [1:0] check_pass;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [11:0] y;
      logic [8:0]  age;
      logic        pol_ok;
      logic        age_ok;
      logic        range_ok;
      y        = check_word[i].data[21:10];
      age      = check_time - check_word[i].data[8:0];
      pol_ok   = check_pol_mask[check_word[i].data[9]];
      age_ok   = age <= check_max_age;
      range_ok = check_word[i].x_ok && y < check_rows;
      check_pass[i] = pol_ok && age_ok && range_ok && check_in_band[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid    <= 2'b00;
      event_accept  <= 2'd0;
      event_discard <= 2'd0;
    end else begin
      push_valid    <= check_valid & check_pass;
      event_accept  <= 2'(check_valid[0]) + 2'(check_valid[1]);
      event_discard <= 2'(check_valid[0] && !check_pass[0]) + 2'(check_valid[1] && !check_pass[1]);
    end
    for (int i = 0; i < 2; i++) begin
      push_bank[i]  <= check_word[i].bank;
      push_entry[i] <= {check_gen[i], check_word[i].addr, check_word[i].nibble};
    end
  end

endmodule
