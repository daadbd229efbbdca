// Contrast sums: per tile, the sum of |l0 - l1| over the long words of a tile row.
// Each lane adds up its four words of a tile in a row and queues that value. When
// all four lanes have queued a tile, the four values are added into the tile's
// sum, so one set of 30 sums serves the four lanes. In a tile row's last row the
// new sum also goes to the estimator, and its first row overwrites the sums
// instead of adding to them, so no clearing pass is needed.
module hdrf_contrast (
  input  logic             clk,
  input  logic             rst,
  // one word a cycle from each lane
  input  logic [3:0]       contrast_valid,
  input  logic [3:0][11:0] contrast_value,
  input  logic [3:0][8:0]  contrast_column,
  input  logic [6:0]       contrast_tile_row,       // of lane 0's word
  input  logic             contrast_tile_end,
  input  logic             contrast_frame_first,
  output logic [3:0]       contrast_room,
  // estimator link
  output logic             est_sum_valid,
  output logic [6:0]       est_sum_row,
  output logic [4:0]       est_sum_tile,
  output logic [20:0]      est_sum
);

  localparam int TILES = hdrf_pkg::TILES_PER_ROW;
  localparam int QUEUE_DEPTH = 4;

  logic [3:0]       queue_empty;
  logic [3:0][13:0] queue_head;
  logic [3:0]       flush;
  logic             take;

  typedef struct packed {
    logic [4:0] tile;
    logic [6:0] tile_row;
    logic       tile_end;
    logic       fresh;
  } tile_info_t;

  tile_info_t lane0_info;
  tile_info_t info;

  assign take = queue_empty == '0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0]  position;
    logic [13:0] tile_value;
    logic [13:0] tile_total;
    logic [2:0]  queue_count;

    assign position   = contrast_column[k][3:2];
    assign tile_total = tile_value + 14'(contrast_value[k]);
    assign flush[k]   = contrast_valid[k] && position == 2'd3;

    // the four words of a tile
    always_ff @(posedge clk) begin
      if (contrast_valid[k])
        tile_value <= (position == '0) ? 14'(contrast_value[k]) : tile_total;
    end

    hdrf_merge_fifo #(.WIDTH(14), .DEPTH(QUEUE_DEPTH), .SHIFT(1'b1)) u_queue (
      .clk   (clk),
      .rst   (rst),
      .push  (flush[k]),
      .wdata (tile_total),
      .pop   (take),
      .rdata (queue_head[k]),
      .empty (queue_empty[k]),
      .full  (),
      .count (queue_count)
    );

    // An issued word and one more in the lane can still bring a value each.
    assign contrast_room[k] = queue_count <= 3'(QUEUE_DEPTH - 2);

    // tile and row of each value, kept for lane 0 only
    // A row opens a new tile row unless it continues the open one.
    if (k == 0) begin : g_info
      logic       row_first;
      logic       row_last;
      logic       open;
      logic [6:0] open_row;
      logic       fresh;

      assign row_first = contrast_column[k][8:2] == '0;
      assign row_last  = contrast_column[k][8:2] == 7'd119;

      always_ff @(posedge clk) begin
        if (rst) begin
          open <= 1'b0;
        end else if (contrast_valid[k] && (row_first || (row_last && contrast_tile_end))) begin
          open <= row_first;
        end
        if (contrast_valid[k] && row_first) begin
          open_row <= contrast_tile_row;
          fresh    <= !open || open_row != contrast_tile_row || contrast_frame_first;
        end
      end

      assign lane0_info = '{tile: contrast_column[k][8:4], tile_row: contrast_tile_row,
                            tile_end: contrast_tile_end, fresh: fresh};
    end
  end

  hdrf_merge_fifo #(.WIDTH($bits(tile_info_t)), .DEPTH(QUEUE_DEPTH), .SHIFT(1'b1)) u_info (
    .clk   (clk),
    .rst   (rst),
    .push  (flush[0]),
    .wdata (lane0_info),
    .pop   (take),
    .rdata (info),
    .empty (),
    .full  (),
    .count ()
  );

  // add the lanes in pairs, then both pairs to the tile's sum
  logic [TILES-1:0][20:0] partial;
  logic [31:0][20:0]      partial_all;
  logic                   add_valid;
  logic [14:0]            add_pair [2];
  logic [20:0]            add_old;
  tile_info_t             add_info;
  logic [20:0]            sum_new;

  always_ff @(posedge clk) begin
    if (rst)
      add_valid <= 1'b0;
    else
      add_valid <= take;
    add_pair[0] <= 15'(queue_head[0]) + 15'(queue_head[1]);
    add_pair[1] <= 15'(queue_head[2]) + 15'(queue_head[3]);
    add_old     <= info.fresh ? '0 : partial_all[info.tile];
    add_info    <= info;
  end

  assign partial_all = $bits(partial_all)'(partial);
  assign sum_new     = add_old + 21'(add_pair[0]) + 21'(add_pair[1]);

  always_ff @(posedge clk) begin
    if (add_valid)
      partial[add_info.tile] <= sum_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_sum_valid <= 1'b0;
      est_sum_row   <= '0;
      est_sum_tile  <= '0;
      est_sum       <= '0;
    end else begin
      est_sum_valid <= add_valid && add_info.tile_end;
      if (add_valid && add_info.tile_end) begin
        est_sum      <= sum_new;
        est_sum_row  <= add_info.tile_row;
        est_sum_tile <= add_info.tile;
      end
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

  // The sum of a tile is read while the previous tile's is written, so two
  // tiles in a row must differ, which holds because every row has all 30.
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && take && add_valid)
      assert (info.tile != add_info.tile) else $error("hdrf_contrast: one tile twice in a row");
  end

endmodule
