// Tile thresholds from the estimator, two sets of 30 selected by tile-row parity.
// The first word at lane 0 of a row in a new tile row asks for the next tile row. A start of frame
// asks for tile row 0 as soon as no word of the frame before is on its way to
// the lanes, and a first row that comes before that asks for its own tile row
// first. Each set is tagged with the tile row it was asked for, and a threshold
// reads as 15 until it has arrived for that request. The lanes look thresholds up
// as words enter their FIFOs, so a set is refilled only after all its words have
// passed. Each request carries the BASE of its frame for the words that are not
// valid.
module hdrf_thresholds (
  input  logic                 clk,
  input  logic                 rst,
  // first word of a row at lane 0
  input  logic                 row_start,
  input  logic [11:0]          row_y,
  input  logic                 row_frame_first,
  // start of frame in dispatch, and no word on its way to the lanes
  input  logic                 frame_start,
  input  logic                 lanes_idle,
  // BASE applied at the latest start of frame, and BASE of the frame whose
  // rows reach lane 0, taken at its first row
  input  logic [3:0]           applied_base,
  input  logic [3:0]           row_base,
  // lookups of the words entering the lanes
  input  logic [3:0][6:0]      look_row,
  input  logic [3:0][4:0]      look_tile,
  output logic [3:0][3:0]      look_threshold,
  // estimator link
  output logic                 est_req_valid,
  output logic [6:0]           est_req_row,
  output logic [3:0]           est_req_base,
  input  logic                 est_thr_valid,
  input  logic [6:0]           est_thr_row,
  input  logic [4:0]           est_thr_tile,
  input  logic [3:0]           est_thr
);

  localparam int TILES = hdrf_pkg::TILES_PER_ROW;
  localparam logic [6:0] LAST_TILE_ROW = 7'd67;
  localparam logic [6:0] NO_ROW = 7'h7f;

  logic [6:0]            set_row   [2];
  logic [TILES-1:0]      arrived   [2];
  logic [TILES-1:0][3:0] threshold [2];

  // requests
  logic [6:0] tile_row;
  logic       tile_start;
  logic [6:0] started_row;
  logic       second;
  logic [6:0] second_row;
  logic       fire;
  logic [6:0] fire_row;
  logic [3:0] fire_base;
  logic       frame_wait;
  logic       early_fire;
  logic       early_done;
  logic       own_row;

  assign tile_row   = row_y[11:5];
  // Any row of a tile row can start it, because dispatch may skip the first one.
  assign tile_start = row_start && (tile_row != started_row || row_frame_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      started_row <= NO_ROW;
    end else if (tile_start) begin
      started_row <= tile_row;
    end
  end

  // a first row whose tile row has not been asked for yet asks for it first
  assign own_row    = tile_start && row_frame_first && !(early_done && tile_row == '0);
  assign early_fire = frame_wait && lanes_idle && !second && !tile_start;

  // A frame's first row and the early request come before row_base holds the
  // frame's BASE, so they take the applied one.
  assign fire_base = (second || (tile_start && !row_frame_first)) ? row_base : applied_base;

  always_comb begin
    fire     = 1'b0;
    fire_row = tile_row + 1'b1;
    if (second) begin
      fire     = 1'b1;
      fire_row = second_row;
    end else if (own_row) begin
      fire     = 1'b1;
      fire_row = tile_row;
    end else if (tile_start) begin
      fire     = tile_row < LAST_TILE_ROW;
    end else if (early_fire) begin
      fire     = 1'b1;
      fire_row = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= !second && own_row && tile_row < LAST_TILE_ROW;
    end
    second_row <= tile_row + 1'b1;
  end

  // tile row 0 of a new frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_wait <= 1'b0;
      early_done <= 1'b0;
    end else if (frame_start) begin
      frame_wait <= 1'b1;
      early_done <= 1'b0;
    end else if ((tile_start && row_frame_first) || early_fire) begin
      frame_wait <= 1'b0;
      early_done <= early_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_req_valid <= 1'b0;
      est_req_row   <= '0;
      est_req_base  <= '0;
    end else begin
      est_req_valid <= fire;
      est_req_row   <= fire_row;
      est_req_base  <= fire_base;
    end
  end

  // arriving thresholds
  logic       arrival_valid;
  logic [6:0] arrival_row;
  logic [4:0] arrival_tile;
  logic [3:0] arrival_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      arrival_row   <= '0;
      arrival_tile  <= '0;
      arrival_value <= '0;
    end else begin
      arrival_valid <= est_thr_valid;
      arrival_row   <= est_thr_row;
      arrival_tile  <= est_thr_tile;
      arrival_value <= est_thr;
    end
  end

  // store
  // A request clears its set after any write in the same cycle, because a
  // threshold arriving then belongs to the set's older row.
  logic arrival_write;

  assign arrival_write = arrival_valid && set_row[arrival_row[0]] == arrival_row && arrival_tile < 5'(TILES);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_row[0] <= NO_ROW;
      set_row[1] <= NO_ROW;
      arrived[0] <= '0;
      arrived[1] <= '0;
    end else begin
      if (arrival_write)
        arrived[arrival_row[0]][arrival_tile] <= 1'b1;
      if (fire) begin
        set_row[fire_row[0]] <= fire_row;
        arrived[fire_row[0]] <= '0;
      end
    end
    if (arrival_write)
      threshold[arrival_row[0]][arrival_tile] <= arrival_value;
  end

  // lookups
  // Tiles 30 and 31 never come, and read as not arrived.
  for (genvar k = 0; k < 4; k++) begin : g_look
    logic             set;
    logic [31:0]      arrived_all;
    logic [31:0][3:0] threshold_all;
    logic             ready;

    assign set           = look_row[k][0];
    assign arrived_all   = 32'(arrived[set]);
    assign threshold_all = 128'(threshold[set]);
    assign ready = set_row[set] == look_row[k] && arrived_all[look_tile[k]]
                && !(fire && fire_row == look_row[k]);
    assign look_threshold[k] = ready ? threshold_all[look_tile[k]] : 4'd15;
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
    if (!rst && reset_seen)
      assert (!(second && tile_start)) else $error("hdrf_thresholds: tile row start during a frame's second request");
  end

endmodule
