// Receive side of one sensor port: the DDR capture row, the capture FIFO into
// core_clk and the three FIFO drop counters. Either reset (rx_rst_n or
// core_rst) stops both sides of the FIFO. The write side clears its pointers 8
// rx_clk cycles later and the read side 16 core_clk cycles later, and each side
// runs again once both resets have been released in its own domain.
module hdrf_rx_port (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [1:0]  rx_tag,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [68:0] rd_entry,
  output logic        port_reset,
  output logic [31:0] event_drops,
  output logic [31:0] pixel_drops,
  output logic [31:0] control_drops
);

  logic        port_rst_n_rx;
  logic        port_rst_n_core;
  logic        core_rst_n_rx;
  logic        write_run;
  logic        write_clear;
  logic        read_run;
  logic        read_clear;
  logic [33:0] pair_early;
  logic [33:0] pair_late;
  logic [2:0]  drop_early;
  logic [2:0]  drop_late;

  // reset synchronizers
  hdrf_reset_sync u_reset_sync_port_rx (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n_rx)
  );

  hdrf_reset_sync u_reset_sync_port_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n_core)
  );

  hdrf_reset_sync u_reset_sync_core_rx (
    .clk       (rx_clk),
    .rst_n_in  (~core_rst),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_rx)
  );

  // reset sequence of each side
  hdrf_rx_reset_ctrl #(.WAIT_CYCLES(8)) u_write_reset_ctrl (
    .clk        (rx_clk),
    .reset_seen (~port_rst_n_rx | ~core_rst_n_rx),
    .run        (write_run),
    .clear      (write_clear)
  );

  hdrf_rx_reset_ctrl #(.WAIT_CYCLES(16)) u_read_reset_ctrl (
    .clk        (core_clk),
    .reset_seen (~port_rst_n_core | core_rst),
    .run        (read_run),
    .clear      (read_clear)
  );

  assign port_reset = ~read_run;

  // capture and FIFO
  hdrf_rx_capture u_capture (
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_tag     (rx_tag),
    .pair_early (pair_early),
    .pair_late  (pair_late)
  );

  hdrf_rx_fifo u_fifo (
    .rx_clk      (rx_clk),
    .write_run   (write_run),
    .write_clear (write_clear),
    .pair_early  (pair_early),
    .pair_late   (pair_late),
    .drop_early  (drop_early),
    .drop_late   (drop_late),
    .core_clk    (core_clk),
    .read_run    (read_run),
    .read_clear  (read_clear),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_entry    (rd_entry)
  );

  // drop counters
  hdrf_rx_drop_counter u_event_drops (
    .rx_clk       (rx_clk),
    .write_clear  (write_clear),
    .drop_early   (drop_early[0]),
    .drop_late    (drop_late[0]),
    .core_clk     (core_clk),
    .read_stopped (port_reset),
    .count        (event_drops)
  );

  hdrf_rx_drop_counter u_pixel_drops (
    .rx_clk       (rx_clk),
    .write_clear  (write_clear),
    .drop_early   (drop_early[1]),
    .drop_late    (drop_late[1]),
    .core_clk     (core_clk),
    .read_stopped (port_reset),
    .count        (pixel_drops)
  );

  hdrf_rx_drop_counter u_control_drops (
    .rx_clk       (rx_clk),
    .write_clear  (write_clear),
    .drop_early   (drop_early[2]),
    .drop_late    (drop_late[2]),
    .core_clk     (core_clk),
    .read_stopped (port_reset),
    .count        (control_drops)
  );

endmodule
