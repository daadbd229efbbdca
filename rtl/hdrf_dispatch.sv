// Dispatch decodes one capture FIFO entry (two words) a cycle in stream order.
// One decision stage keeps the row, frame and resync state and decides both
// words in the cycle of their entry, so a control word cuts the row in progress
// and starts its own row in that cycle. A two-entry buffer keeps rd_ready on a
// flop, a predecode stage splits each event address and compares each frame
// number with the pending snapshot, and the event checks that need no state run
// one stage after the decision. The stage holds only for the motion band, a full
// lane buffer and the end of a padding, and skips a long row that starts while
// more than 16 words of a padding are still to be sent.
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
  input  logic [15:0]           arriving_frame,
  input  logic                  arriving_now,
  input  logic [11:0]           arriving_rows,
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
  output logic [1:0]            cmd_valid,
  output logic [1:0]            cmd_long,
  output logic [1:0][11:0]      cmd_y,
  output logic                  cmd_before,
  output logic                  cmd_ended,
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
  output logic [1:0]            row_padded,
  output logic                  frame_broken,
  output logic [1:0]            frame_taken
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
  logic             rows_differ;
  logic [11:0]      active_last_row;
  logic [11:0]      pending_last_row;

  logic             consume;
  logic             done0;
  logic             lost_handled;
  logic             entry_load;
  word_t [1:0]      next_word;
  logic             band_hold;

  assign entry_load = buffer_count != 2'd0 && (!entry_valid || consume);
  assign buffer_pop = entry_load;

  always_comb begin
    next_word[0] = predecode(buffer_head[33:0]);
    next_word[1] = predecode(buffer_head[67:34]);
  end

  // Start-of-frame comparison for the next cycle. Both the entry loaded and the
  // entry held are compared with the snapshot pending now and with the one
  // arriving, and pending_update picks the one that is pending next cycle, so
  // the flags are never stale and the subtraction stays off the decision's
  // path. pending_valid itself is taken live in the decision.
  logic [11:0] due_rows;
  logic [1:0]  load_due;
  logic [1:0]  held_due;

  always_comb begin
    logic [15:0] distance;
    logic [1:0]  load_pending;
    logic [1:0]  load_arriving;
    logic [1:0]  held_pending;
    logic [1:0]  held_arriving;
    for (int i = 0; i < 2; i++) begin
      distance         = next_word[i].data[15:0] - pending_frame;
      load_pending[i]  = pending_now || !distance[15];
      distance         = next_word[i].data[15:0] - arriving_frame;
      load_arriving[i] = arriving_now || !distance[15];
      distance         = entry_word[i].data[15:0] - pending_frame;
      held_pending[i]  = pending_now || !distance[15];
      distance         = entry_word[i].data[15:0] - arriving_frame;
      held_arriving[i] = arriving_now || !distance[15];
    end
    load_due = pending_update ? load_arriving : load_pending;
    held_due = pending_update ? held_arriving : held_pending;
    due_rows = pending_update ? arriving_rows : pending_rows;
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
    entry_sof_due <= entry_load ? load_due : held_due;

    // active_rows takes pending_rows when a start of frame applies it
    rows_differ      <= cfg_apply ? due_rows != pending_rows : due_rows != active_rows;
    active_last_row  <= cfg_apply ? pending_rows - 12'd1 : active_rows - 12'd1;
    pending_last_row <= due_rows - 12'd1;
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
  logic        row_last_two;
  logic        row_pad_long;
  logic        row_pad_long_next;
  logic        cut_pad;
  logic        cut_pad_long;
  logic        first_pending;
  logic        clear_flag;

  logic        next_sync;
  logic        next_frame_open;
  logic [1:0]  next_kind;
  logic [8:0]  next_count;
  logic        next_open;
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
  logic [1:0]       decided_cmd_valid;
  logic [1:0]       decided_cmd_long;
  logic [1:0][11:0] decided_cmd_y;
  logic             decided_cmd_before;
  logic             decided_cmd_ended;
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
  logic             decided_pad;
  logic             decided_pad_long;
  logic [1:0]       decided_padded;
  logic             decided_broken;
  logic [1:0]       decided_frame;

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
    logic [11:0] cfg_last_row;
    logic        pix_index;
    logic        cmd_index;
    logic        pad_wait;
    logic        pad_skip;
    logic        open_pad_long;
    logic        lost_wait;
    logic        apply;
    logic        clear;
    logic        open;
    logic        started;
    logic        pixel_seen;
    word_t       word;

    stop          = 1'b0;
    handled       = 1'b0;
    stop_after    = 1'b0;
    taken         = 2'b00;
    pending_left  = pending_valid;
    band_ready    = !band_clearing && !band_started_last;
    sof_ready     = !band_started_last;
    band_started  = 1'b0;
    cfg_pol_mask  = active_pol_mask;
    cfg_max_age   = active_max_age;
    cfg_rows      = active_rows;
    cfg_last_row  = active_last_row;
    pix_index     = 1'b0;
    cmd_index     = 1'b0;
    // the engine's state, and a long row cut in the last cycle
    pad_wait      = pad_busy || cut_pad;
    pad_skip      = pad_long || cut_pad_long;
    open_pad_long = row_pad_long;
    lost_wait     = 1'b0;
    apply         = 1'b0;
    clear         = 1'b0;
    open          = row_open;
    started       = 1'b0;
    pixel_seen    = 1'b0;
    word          = entry_word[0];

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
    decided_cmd_valid    = 2'b00;
    decided_cmd_long     = 2'b00;
    decided_cmd_y        = '0;
    decided_cmd_before   = 1'b0;
    decided_cmd_ended    = 1'b0;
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
    decided_pad          = 1'b0;
    decided_pad_long     = 1'b0;
    decided_padded       = 2'd0;
    decided_broken       = 1'b0;
    decided_frame        = 2'd0;

    // A port reset breaks the frame only between its start and its end.
    // Entries still buffered are dropped.
    if (port_reset_seen) begin
      decided_broken  = frame_open;
      next_sync       = 1'b0;
      next_frame_open = 1'b0;
      next_clear_flag = 1'b1;
    end

    // A row cut short ends here. The aligner pads a long row in the
    // background and keeps the length of a short row. A long row waits until
    // the padding of the one before has finished, and if the port reset is
    // over by then, the next control word cuts it.
    if (port_reset_seen) begin
      if (row_open && (row_kind != ROW_LONG || !pad_wait)) begin
        decided_cut_valid = row_kind != ROW_SKIP;
        decided_padded    = 2'(row_kind != ROW_SKIP);
        decided_pad       = row_kind == ROW_LONG;
        decided_pad_long  = row_kind == ROW_LONG && row_pad_long;
        next_count        = ROW_END;
        open              = 1'b0;
      end
    end else if (entry_valid && !band_hold) begin
      // A control word was lost before this entry. End the frame and the row,
      // and take the words with dispatch out of step.
      if (entry_lost) begin
        if (row_open && row_kind == ROW_LONG && pad_wait) begin
          lost_wait = 1'b1;
        end else begin
          decided_broken  = sync;
          next_sync       = 1'b0;
          next_frame_open = 1'b0;
          next_clear_flag = 1'b1;
          lost_handled    = 1'b1;
          if (row_open) begin
            if (row_kind != ROW_SKIP) begin
              decided_cut_valid = 1'b1;
              decided_padded    = 2'd1;
              if (row_kind == ROW_LONG) begin
                decided_pad      = 1'b1;
                decided_pad_long = row_pad_long;
                pad_wait         = 1'b1;
                pad_skip         = pad_skip || row_pad_long;
              end
            end
            next_count = ROW_END;
            open       = 1'b0;
          end
        end
      end

      for (int i = 0; i < 2; i++) begin
        word       = entry_word[i];
        handled    = 1'b1;
        stop_after = 1'b0;
        if (i == 0 && entry_done0) begin
          handled = 1'b1;
        end else if (stop || lost_wait) begin
          handled = 1'b0;
        end else if (word.is_ctrl && open && next_kind == ROW_LONG && pad_wait) begin
          // the padding before must be sent before this row is cut
          handled = 1'b0;
        end else if (word.is_ctrl) begin
          // End of the row in progress, sent as a cut of the row held at the
          // start of the cycle or as the end of the row started before it.
          if (open) begin
            if (next_kind != ROW_SKIP) begin
              decided_padded = decided_padded + 2'd1;
              if (cmd_index) begin
                decided_cmd_ended = 1'b1;
              end else begin
                decided_cut_valid = 1'b1;
                decided_cut_long  = next_kind == ROW_LONG;
                decided_cut_count = next_count;
              end
              if (next_kind == ROW_LONG) begin
                decided_pad          = 1'b1;
                decided_pad_long     = open_pad_long;
                pad_wait             = 1'b1;
                pad_skip             = pad_skip || open_pad_long;
                decided_pix_y        = next_y;
                decided_pix_first    = next_first;
                decided_pix_tile_end = next_tile_end;
              end
            end
            next_count = ROW_END;
            open       = 1'b0;
          end

          if (word.is_sof) begin
            apply = pending_left && entry_sof_due[i];
            clear = next_clear_flag || (apply && rows_differ);
            // The clear does not wait for the lanes to finish a row that
            // leaves the band. The banks turn its remaining clearing reads
            // into plain reads once the flags are cleared.
            if (clear && !sof_ready) begin
              handled = 1'b0;
            end else begin
              decided_frame      = decided_frame + 2'd1;
              next_frame         = word.data[15:0];
              next_sync          = 1'b1;
              next_frame_open    = 1'b1;
              next_kind          = ROW_NONE;
              next_first_pending = 1'b1;
              if (apply) begin
                cfg_apply    = 1'b1;
                pending_left = 1'b0;
                cfg_pol_mask = pending_pol_mask;
                cfg_max_age  = pending_max_age;
                cfg_rows     = pending_rows;
                cfg_last_row = pending_last_row;
              end
              if (clear) begin
                decided_sof_clear = 1'b1;
                next_clear_flag   = 1'b0;
                stop_after        = 1'b1;
              end
            end
          end else if (!next_sync) begin
            handled = 1'b1;
          end else if (word.is_lrow && pad_skip) begin
            // A skipped row keeps its row time for the events and is counted
            // with the padded rows. Nothing of it reaches the aligner or the band.
            next_kind      = ROW_SKIP;
            next_count     = 9'd0;
            open           = 1'b1;
            started        = 1'b1;
            next_time      = word.data[20:12];
            decided_padded = decided_padded + 2'd1;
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
              started       = 1'b1;
              open_pad_long = 1'b1;
              next_y        = word.data[11:0];
              next_time     = word.data[20:12];
              next_tile_end = &word.data[4:0] || word.data[11:0] == cfg_last_row;
              if (word.is_lrow) begin
                next_first         = next_first_pending;
                next_first_pending = 1'b0;
              end
              decided_cmd_valid[cmd_index] = 1'b1;
              decided_cmd_long[cmd_index]  = word.is_lrow;
              decided_cmd_y[cmd_index]     = word.data[11:0];
              if (!cmd_index) begin
                decided_cmd_before = decided_pix_valid == 2'b00;
              end
              cmd_index = 1'b1;
            end
          end else begin
            // end of frame and unknown opcodes
            next_kind = ROW_NONE;
            if (word.is_eof) begin
              next_frame_open = 1'b0;
            end
          end
        end else if (word.is_pixel) begin
          if (next_sync && open) begin
            if (next_kind == ROW_LONG && (!lane_space || pad_wait)) begin
              handled = 1'b0;
            end else begin
              if (next_kind != ROW_SKIP) begin
                decided_pix_valid[pix_index] = 1'b1;
                decided_pix_data[pix_index]  = word.data[23:0];
                decided_pix_w[pix_index]     = next_count;
                decided_pix_long             = next_kind == ROW_LONG;
                if (next_kind == ROW_LONG) begin
                  decided_pix_y        = next_y;
                  decided_pix_first    = next_first;
                  decided_pix_tile_end = next_tile_end;
                end
                pix_index = 1'b1;
              end
              next_count = next_count + 9'd1;
              // A row started in this cycle has one word at most. The row held
              // at the start of the cycle ends with its 480th word, which the
              // count flops tell ahead of the increment.
              open          = open && (started || !(pixel_seen ? row_last_two : row_last));
              open_pad_long = row_pad_long_next;
              pixel_seen    = 1'b1;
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

    next_open = open;
  end

  // a cut now, or after one more word, leaves more than 16 words to pad
  assign row_pad_long      = row_count < ROW_END - 9'd16;
  assign row_pad_long_next = row_count < ROW_END - 9'd17;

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
      row_last_two  <= 1'b0;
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
      row_open      <= next_open;
      row_last      <= next_count == ROW_END - 9'd1;
      row_last_two  <= next_count == ROW_END - 9'd2;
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
      pix_valid      <= 2'b00;
      cmd_valid      <= 2'b00;
      cmd_ended      <= 1'b0;
      cut_valid      <= 1'b0;
      cut_pad        <= 1'b0;
      cut_pad_long   <= 1'b0;
      check_valid    <= 2'b00;
      row_padded     <= 2'd0;
      frame_broken   <= 1'b0;
      frame_taken    <= 2'd0;
      band_row_start <= 1'b0;
      band_row_reset <= 1'b0;
      band_sof_clear <= 1'b0;
    end else begin
      band_row_start <= decided_band_start;
      band_row_reset <= decided_band_reset;
      band_sof_clear <= decided_sof_clear;
      pix_valid      <= decided_pix_valid;
      cmd_valid      <= decided_cmd_valid;
      cmd_ended      <= decided_cmd_ended;
      cut_valid      <= decided_cut_valid;
      cut_pad        <= decided_pad;
      cut_pad_long   <= decided_pad_long;
      check_valid    <= decided_event;
      row_padded     <= decided_padded;
      frame_broken   <= decided_broken;
      frame_taken    <= decided_frame;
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
