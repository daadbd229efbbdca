// Threshold estimator engine of one partition, with its 2048x39 state RAM.
// A threshold request reads the 30 words of its tile row, one a cycle, and
// contrast sums wait in a FIFO to update their words by a read, four compute
// stages and a write. Writes take the RAM first, a read waits while its word
// has an update in flight, and a register access waits until no update is in
// flight at all. After reset we write zero to every word, so that all words
// start out not valid. Each sum brings the EST of its frame and each request
// the BASE of its frame, and both travel with their operation to the RAM.
module hdrf_estimator (
  input  logic        core_clk,
  input  logic        rst,
  input  logic [9:0]  est_frame,
  input  logic [3:0]  est_sum_base,
  input  logic [4:0]  est_sum_shift,
  input  logic [2:0]  est_sum_k,
  input  logic        est_req_valid,
  input  logic [6:0]  est_req_row,
  input  logic [3:0]  est_req_base,
  input  logic        est_sum_valid,
  input  logic [6:0]  est_sum_row,
  input  logic [4:0]  est_sum_tile,
  input  logic [20:0] est_sum,
  output logic        est_thr_valid,
  output logic [6:0]  est_thr_row,
  output logic [4:0]  est_thr_tile,
  output logic [3:0]  est_thr,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [10:0] access_addr,
  input  logic [38:0] access_wdata,
  output logic        access_done,
  output logic [38:0] access_rdata
);

  localparam int SUM_DEPTH = 16;
  localparam int UPDATE_STAGES = 6;
  localparam logic [4:0] LAST_TILE = 5'd29;

  typedef struct packed {
    logic [10:0] addr;
    logic [20:0] sum;
    logic [9:0]  frame;
    logic [3:0]  base;
    logic [4:0]  shift;
    logic [2:0]  k;
  } sum_entry_t;

  typedef struct packed {
    logic [6:0]  row;
    logic [10:0] addr;
    logic [3:0]  base;
  } request_entry_t;

  // word of tile (row, tile) is 30 row + tile
  function automatic logic [10:0] word_address(input logic [6:0] row, input logic [4:0] tile);
    logic [11:0] row_base;
    row_base = {row, 5'd0} - {4'd0, row, 1'b0};
    return row_base[10:0] + {6'd0, tile};
  endfunction

  logic [9:0]     frame_q;
  logic [3:0]     base_q;
  logic [4:0]     shift_q;
  logic [2:0]     k_q;
  logic           request_valid_q;
  logic [6:0]     request_row_q;
  logic [3:0]     request_base_q;
  logic           sum_valid_q;
  logic [6:0]     sum_row_q;
  logic [4:0]     sum_tile_q;
  logic [20:0]    sum_q;

  sum_entry_t     sum_in;
  sum_entry_t     sum_fifo_head;
  sum_entry_t     sum_head;
  logic           sum_ready;
  logic           sum_empty;
  logic           sum_pop;
  request_entry_t request_in;
  request_entry_t request_head;
  logic           request_empty;
  logic           request_pop;
  logic [1:0]     request_waiting;
  request_entry_t request_slot [2];
  logic           request_shift;
  logic [1:0]     request_kept;

  logic           job_active;
  logic [6:0]     job_row;
  logic [4:0]     job_tile;
  logic [10:0]    job_addr;
  logic [3:0]     job_base;
  logic           clear_active;
  logic [10:0]    clear_addr;
  logic           access_pending;

  logic           sram_ce;
  logic           sram_we;
  logic [10:0]    sram_addr;
  logic [38:0]    sram_wdata;
  logic [38:0]    sram_rdata;
  logic [38:0]    word;

  logic [UPDATE_STAGES-1:0]       update_valid;
  logic [UPDATE_STAGES-1:0][10:0] update_addr;
  logic [2:0]                     threshold_valid;
  logic [2:0][6:0]                threshold_row;
  logic [2:0][4:0]                threshold_tile;
  logic [2:0][3:0]                threshold_base;
  logic [2:0]                     access_read_valid;
  logic                           access_write_valid;

  logic [20:0]        sum_0;
  logic [9:0]         frame_0;
  logic [20:0]        sum_1;
  logic [9:0]         frame_1;
  logic [9:0]         previous_1;
  logic [20:0]        sum_2;
  logic [9:0]         frame_2;
  logic [9:0]         previous_2;
  logic               match_3;
  logic signed [24:0] difference_3;
  logic [23:0]        average_3;
  logic [20:0]        sum_3;
  logic [9:0]         frame_3;
  logic               match_4;
  logic signed [24:0] step_4;
  logic [23:0]        average_4;
  logic [20:0]        sum_4;
  logic [9:0]         frame_4;
  logic [23:0]        average_5;
  logic [9:0]         frame_5;
  logic [3:0][2:0]    k_stage;
  logic [5:0][4:0]    shift_stage;
  logic [5:0][3:0]    base_stage;

  logic               match;
  logic signed [24:0] difference;
  logic signed [24:0] stepped;
  logic [23:0]        average_next;
  logic [23:0]        scaled;
  logic [4:0]         threshold_sum;
  logic [3:0]         threshold_next;
  logic [38:0]        update_word;

  logic               write_update;
  logic               issue_sum;
  logic               issue_threshold;
  logic               issue_access;
  logic               sum_blocked;
  logic               job_blocked;

  // partition outputs
  always_ff @(posedge core_clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      request_valid_q <= est_req_valid;
      sum_valid_q <= est_sum_valid;
    end
    frame_q <= est_frame;
    base_q <= est_sum_base;
    shift_q <= est_sum_shift;
    k_q <= est_sum_k;
    request_row_q <= est_req_row;
    request_base_q <= est_req_base;
    sum_row_q <= est_sum_row;
    sum_tile_q <= est_sum_tile;
    sum_q <= est_sum;
  end

  // queues
  assign sum_in.addr = word_address(sum_row_q, sum_tile_q);
  assign sum_in.sum = sum_q;
  assign sum_in.frame = frame_q;
  assign sum_in.base = base_q;
  assign sum_in.shift = shift_q;
  assign sum_in.k = k_q;

  hdrf_top_fifo #(
    .WIDTH ($bits(sum_entry_t)),
    .DEPTH (SUM_DEPTH)
  ) u_sum_fifo (
    .clk       (core_clk),
    .rst       (rst),
    .push      (sum_valid_q),
    .push_data (sum_in),
    .pop       (sum_pop),
    .head      (sum_fifo_head),
    .empty     (sum_empty),
    .count     ()
  );

  assign request_in.row = request_row_q;
  assign request_in.addr = word_address(request_row_q, 5'd0);
  assign request_in.base = request_base_q;

  // The next sum waits in a register, so that the arbiter compares its
  // address without the FIFO's read multiplexer in front.
  assign sum_pop = !sum_empty && (!sum_ready || issue_sum);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sum_ready <= 1'b0;
    end else if (sum_pop) begin
      sum_ready <= 1'b1;
    end else if (issue_sum) begin
      sum_ready <= 1'b0;
    end
    if (sum_pop) begin
      sum_head <= sum_fifo_head;
    end
  end

  // Two requests wait at most, slot 0 the older. The partition has only two
  // threshold sets, so a third request replaces the older one that waits.
  assign request_shift = request_pop || (request_valid_q && request_waiting == 2'b11);
  assign request_kept  = request_shift ? {1'b0, request_waiting[1]} : request_waiting;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      request_waiting <= '0;
    end else if (request_valid_q) begin
      request_waiting <= request_kept[0] ? 2'b11 : 2'b01;
    end else begin
      request_waiting <= request_kept;
    end
    if (request_shift) begin
      request_slot[0] <= request_slot[1];
    end
    if (request_valid_q) begin
      request_slot[request_kept[0]] <= request_in;
    end
  end

  assign request_head  = request_slot[0];
  assign request_empty = !request_waiting[0];

  // RAM port arbitration
  always_comb begin
    sum_blocked = 1'b0;
    job_blocked = 1'b0;
    for (int s = 0; s < UPDATE_STAGES; s++) begin
      if (update_valid[s] && update_addr[s] == sum_head.addr) begin
        sum_blocked = 1'b1;
      end
      if (update_valid[s] && update_addr[s] == job_addr) begin
        job_blocked = 1'b1;
      end
    end
  end

  assign write_update = !clear_active && update_valid[UPDATE_STAGES-1];
  assign issue_sum = !clear_active && !write_update && sum_ready && !sum_blocked;
  assign issue_threshold = !clear_active && !write_update && !issue_sum && job_active && !job_blocked;
  assign issue_access = !clear_active && !write_update && !issue_sum && !issue_threshold &&
                        access_pending && (update_valid == '0);
  assign request_pop = !job_active && !request_empty;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= clear_active || write_update || issue_sum || issue_threshold || issue_access;
      sram_we <= clear_active || write_update || (issue_access && access_write);
    end
    if (clear_active) begin
      sram_addr <= clear_addr;
    end else if (write_update) begin
      sram_addr <= update_addr[UPDATE_STAGES-1];
    end else if (issue_sum) begin
      sram_addr <= sum_head.addr;
    end else if (issue_threshold) begin
      sram_addr <= job_addr;
    end else begin
      sram_addr <= access_addr;
    end
    if (clear_active) begin
      sram_wdata <= '0;
    end else if (write_update) begin
      sram_wdata <= update_word;
    end else begin
      sram_wdata <= access_wdata;
    end
  end

  hdrf_sram_2048x39 u_ram (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  always_ff @(posedge core_clk) begin
    word <= sram_rdata;
  end

  // clear sweep, threshold jobs and register accesses
  always_ff @(posedge core_clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
      job_active <= 1'b0;
      job_row <= '0;
      job_tile <= '0;
      job_addr <= '0;
      job_base <= '0;
      access_pending <= 1'b0;
    end else begin
      if (clear_active) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == '1) begin
          clear_active <= 1'b0;
        end
      end
      if (request_pop) begin
        job_active <= 1'b1;
        job_row <= request_head.row;
        job_tile <= '0;
        job_addr <= request_head.addr;
        job_base <= request_head.base;
      end
      // A job is popped only while none is active, so never with an issue.
      if (issue_threshold) begin
        job_tile <= job_tile + 1'b1;
        job_addr <= job_addr + 1'b1;
        if (job_tile == LAST_TILE) begin
          job_active <= 1'b0;
        end
      end
      if (access_request) begin
        access_pending <= 1'b1;
      end else if (issue_access) begin
        access_pending <= 1'b0;
      end
    end
  end

  // operation tags along the RAM pipeline
  always_ff @(posedge core_clk) begin
    if (rst) begin
      update_valid <= '0;
      threshold_valid <= '0;
      access_read_valid <= '0;
      access_write_valid <= 1'b0;
    end else begin
      update_valid <= {update_valid[UPDATE_STAGES-2:0], issue_sum};
      threshold_valid <= {threshold_valid[1:0], issue_threshold};
      access_read_valid <= {access_read_valid[1:0], issue_access && !access_write};
      access_write_valid <= issue_access && access_write;
    end
    update_addr <= {update_addr[UPDATE_STAGES-2:0], sum_head.addr};
    threshold_row <= {threshold_row[1:0], job_row};
    threshold_tile <= {threshold_tile[1:0], job_tile};
    threshold_base <= {threshold_base[1:0], job_base};
  end

  // EST of each update, used at stages 3 and 5
  always_ff @(posedge core_clk) begin
    k_stage <= {k_stage[2:0], sum_head.k};
    shift_stage <= {shift_stage[4:0], sum_head.shift};
    base_stage <= {base_stage[4:0], sum_head.base};
  end

  // update, stages 0 and 1: carry the sum and frame
  always_ff @(posedge core_clk) begin
    sum_0 <= sum_head.sum;
    frame_0 <= sum_head.frame;
    sum_1 <= sum_0;
    frame_1 <= frame_0;
    previous_1 <= frame_0 - 1'b1;
    sum_2 <= sum_1;
    frame_2 <= frame_1;
    previous_2 <= previous_1;
  end

  // update, stage 2: compare the frame and take the difference
  assign match = word[38] && (word[9:0] == previous_2);
  assign difference = $signed({1'b0, sum_2, 3'd0}) - $signed({1'b0, word[33:10]});

  always_ff @(posedge core_clk) begin
    match_3 <= match;
    difference_3 <= difference;
    average_3 <= word[33:10];
    sum_3 <= sum_2;
    frame_3 <= frame_2;
  end

  // update, stage 3: scale the difference
  always_ff @(posedge core_clk) begin
    match_4 <= match_3;
    step_4 <= difference_3 >>> k_stage[3];
    average_4 <= average_3;
    sum_4 <= sum_3;
    frame_4 <= frame_3;
  end

  // update, stage 4: new average
  assign stepped = $signed({1'b0, average_4}) + step_4;
  assign average_next = match_4 ? stepped[23:0] : {sum_4, 3'd0};

  always_ff @(posedge core_clk) begin
    average_5 <= average_next;
    frame_5 <= frame_4;
  end

  // update, stage 5: new threshold and word
  assign scaled = average_5 >> shift_stage[5];
  assign threshold_sum = {1'b0, base_stage[5]} + {1'b0, scaled[3:0]};
  assign threshold_next = (|scaled[23:4] || threshold_sum[4]) ? 4'd15 : threshold_sum[3:0];
  assign update_word = {1'b1, threshold_next, average_5, frame_5};

  // thresholds to the partition
  always_ff @(posedge core_clk) begin
    if (rst) begin
      est_thr_valid <= 1'b0;
    end else begin
      est_thr_valid <= threshold_valid[2];
    end
    if (threshold_valid[2]) begin
      est_thr_row <= threshold_row[2];
      est_thr_tile <= threshold_tile[2];
      est_thr <= word[38] ? word[37:34] : threshold_base[2];
    end
  end

  // register access answers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_read_valid[2] || access_write_valid;
    end
    if (access_read_valid[2]) begin
      access_rdata <= word;
    end
  end

endmodule
