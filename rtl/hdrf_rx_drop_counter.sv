// Drop counter of one word kind, counted in rx_clk and read in core_clk
module hdrf_rx_drop_counter (
  input  logic        rx_clk,
  input  logic        write_clear,
  input  logic        drop_early,
  input  logic        drop_late,
  input  logic        core_clk,
  input  logic        read_stopped,
  output logic [31:0] count
);

  function automatic logic [31:0] binary_to_gray(logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [31:0] gray_to_binary(logic [31:0] gray);
    logic [31:0] value;
    value = gray;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      value = value ^ (value >> shift);
    end
    return value;
  endfunction

  logic        drop_early_q;
  logic        drop_late_q;
  logic [31:0] early_binary;
  logic [31:0] early_gray;
  logic [31:0] late_binary;
  logic [31:0] late_gray;
  logic [31:0] early_gray_core;
  logic [31:0] late_gray_core;
  logic [31:0] early_core;
  logic [31:0] late_core;

  // Both words of an entry can be dropped in one cycle, and a step of two
  // would change two Gray bits at once. Each word position therefore has its
  // own Gray counter, which steps at most once a cycle, and the core adds them.
  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      drop_early_q <= 1'b0;
      drop_late_q <= 1'b0;
      early_binary <= '0;
      early_gray <= '0;
      late_binary <= '0;
      late_gray <= '0;
    end else begin
      drop_early_q <= drop_early;
      drop_late_q <= drop_late;
      if (drop_early_q) begin
        early_binary <= early_binary + 32'd1;
        early_gray <= binary_to_gray(early_binary + 32'd1);
      end
      if (drop_late_q) begin
        late_binary <= late_binary + 32'd1;
        late_gray <= binary_to_gray(late_binary + 32'd1);
      end
    end
  end

  // The core copies are held at zero while the read side is stopped, so that
  // the jump of the rx counters to zero during a reset never shows.
  hdrf_sync #(.WIDTH(32)) u_sync_early (
    .clk (core_clk),
    .rst (read_stopped),
    .d   (early_gray),
    .q   (early_gray_core)
  );

  hdrf_sync #(.WIDTH(32)) u_sync_late (
    .clk (core_clk),
    .rst (read_stopped),
    .d   (late_gray),
    .q   (late_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (read_stopped) begin
      early_core <= '0;
      late_core <= '0;
      count <= '0;
    end else begin
      early_core <= gray_to_binary(early_gray_core);
      late_core <= gray_to_binary(late_gray_core);
      count <= early_core + late_core;
    end
  end

endmodule
