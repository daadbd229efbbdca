// Shared types and sizes of the quadrant pipeline
package hdrf_pkg;

  localparam int ROW_WORDS = 480;
  localparam int TILES_PER_ROW = 30;

  // sensor word kinds (rx_tag)
  localparam logic [1:0] TAG_IDLE = 2'd0;
  localparam logic [1:0] TAG_EVENT = 2'd1;
  localparam logic [1:0] TAG_PIXELS = 2'd2;
  localparam logic [1:0] TAG_CONTROL = 2'd3;

  // control word opcodes (data[31:28])
  localparam logic [3:0] OP_FRAME_START = 4'd1;
  localparam logic [3:0] OP_SHORT_ROW = 4'd2;
  localparam logic [3:0] OP_LONG_ROW = 4'd3;
  localparam logic [3:0] OP_FRAME_END = 4'd4;

  // configuration that the merge lanes use, applied at start of frame
  typedef struct packed {
    logic [11:0] gain;
    logic [11:0] knee_lo;
    logic [15:0] knee_slope;
    logic        motion_en;
    logic [8:0]  motion_cap;
  } lane_cfg_t;

  // one long pixel word on its way from dispatch and the aligner to a lane
  typedef struct packed {
    logic [11:0] long0;
    logic [11:0] long1;
    logic [11:0] short0;
    logic [11:0] short1;
    logic        short_ok;
    logic        pad;
    logic [11:0] y;
    logic [8:0]  w;
    logic        frame_first;
    logic        tile_end;
  } lane_word_t;

endpackage
