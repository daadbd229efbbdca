// Types of the register link between hclk and core_clk
package hdrf_top_pkg;

  localparam int PARTITIONS = 4;

  // configuration snapshot, one commit or one resend
  typedef struct packed {
    logic [11:0] gain;
    logic [11:0] knee_lo;
    logic [15:0] knee_slope;
    logic        motion_en;
    logic [8:0]  motion_cap;
    logic [1:0]  pol_mask;
    logic [8:0]  max_age;
    logic [5:0]  row_groups;
    logic [3:0]  est_base;
    logic [4:0]  est_shift;
    logic [2:0]  est_k;
    logic [15:0] frame;
    logic        now;
  } snapshot_t;

  // register access that needs the core
  typedef enum logic [1:0] {
    ACCESS_COUNT     = 2'd0,
    ACCESS_RAM_READ  = 2'd1,
    ACCESS_RAM_WRITE = 2'd2
  } access_kind_t;

  typedef struct packed {
    access_kind_t kind;
    logic [1:0]   partition;
    logic [10:0]  addr;
    logic [38:0]  wdata;
  } access_t;

endpackage
