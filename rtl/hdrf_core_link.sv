// Register link between hclk and core_clk: the snapshot and access channels.
// Each side stops as soon as it sees either reset (its own, or the other side's
// through a synchronizer), then waits and clears its half of both channels.
// The waits are longer than the other side takes to see the same reset, so
// that neither side ever sees a toggle that a clear produced.
module hdrf_core_link
  import hdrf_top_pkg::*;
(
  input  logic      test_mode,

  input  logic      hclk,
  input  logic      hresetn,
  input  logic      core_rst_n,
  output logic      link_up,
  output logic      core_running,
  input  logic      snapshot_start,
  input  snapshot_t snapshot,
  output logic      snapshot_idle,
  output logic      snapshot_done,
  input  logic      access_start,
  input  access_t   access,
  output logic      access_idle,
  output logic      access_done,
  output logic [38:0] access_result,

  input  logic      core_clk,
  input  logic      core_rst,
  output logic      core_snapshot_valid,
  output snapshot_t core_snapshot,
  input  logic      core_snapshot_respond,
  input  logic      core_access_ready,
  output logic      core_access_valid,
  output access_t   core_access,
  input  logic      core_access_respond,
  input  logic [38:0] core_access_result
);

  // hclk waits 4 cycles (16 ns) before it clears. core_clk waits 32 cycles
  // (22.7 ns), longer than hclk takes to see core_rst_n and stop (16 ns).
  localparam int HCLK_WAIT = 4;
  localparam int CORE_WAIT = 32;

  logic                 hclk_stop;
  logic                 hclk_clear;
  logic [HCLK_WAIT-1:0] hclk_stop_history;
  logic                 hresetn_core;
  logic                 core_stop;
  logic                 core_clear;
  logic [CORE_WAIT-1:0] core_stop_history;
  logic                 snapshot_result;

  // resets seen across
  hdrf_reset_sync u_core_reset_hclk (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  hdrf_reset_sync u_hreset_core (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hresetn_core)
  );

  // stop, wait, clear
  // The stops are registered, so that no path runs from a reset pin through
  // the synchronizers' test bypass into the channels.
  assign hclk_clear = hclk_stop && (&hclk_stop_history);
  assign link_up = !hclk_stop;

  always_ff @(posedge hclk) begin
    hclk_stop <= !hresetn || !core_running;
    hclk_stop_history <= {hclk_stop_history[HCLK_WAIT-2:0], hclk_stop};
  end

  assign core_clear = core_stop && (&core_stop_history);

  always_ff @(posedge core_clk) begin
    core_stop <= core_rst || !hresetn_core;
    core_stop_history <= {core_stop_history[CORE_WAIT-2:0], core_stop};
  end

  // channels
  hdrf_top_handshake #(
    .REQUEST_WIDTH ($bits(snapshot_t)),
    .RESULT_WIDTH  (1),
    .WITH_RESULT   (1'b0)
  ) u_snapshot (
    .hclk         (hclk),
    .hclk_stop    (hclk_stop),
    .hclk_clear   (hclk_clear),
    .start        (snapshot_start),
    .request      (snapshot),
    .idle         (snapshot_idle),
    .done         (snapshot_done),
    .result       (snapshot_result),
    .core_clk     (core_clk),
    .core_stop    (core_stop),
    .core_clear   (core_clear),
    .core_ready   (1'b1),
    .core_valid   (core_snapshot_valid),
    .core_request (core_snapshot),
    .core_respond (core_snapshot_respond),
    .core_result  (1'b0)
  );

  hdrf_top_handshake #(
    .REQUEST_WIDTH ($bits(access_t)),
    .RESULT_WIDTH  (39)
  ) u_access (
    .hclk         (hclk),
    .hclk_stop    (hclk_stop),
    .hclk_clear   (hclk_clear),
    .start        (access_start),
    .request      (access),
    .idle         (access_idle),
    .done         (access_done),
    .result       (access_result),
    .core_clk     (core_clk),
    .core_stop    (core_stop),
    .core_clear   (core_clear),
    .core_ready   (core_access_ready),
    .core_valid   (core_access_valid),
    .core_request (core_access),
    .core_respond (core_access_respond),
    .core_result  (core_access_result)
  );

endmodule
