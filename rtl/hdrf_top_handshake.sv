// One request and acknowledge channel from hclk to core_clk, with a result back
module hdrf_top_handshake #(
  parameter int REQUEST_WIDTH = 8,
  parameter int RESULT_WIDTH = 8,
  parameter bit WITH_RESULT = 1'b1
) (
  input  logic                     hclk,
  input  logic                     hclk_stop,
  input  logic                     hclk_clear,
  input  logic                     start,
  input  logic [REQUEST_WIDTH-1:0] request,
  output logic                     idle,
  output logic                     done,
  output logic [RESULT_WIDTH-1:0]  result,

  input  logic                     core_clk,
  input  logic                     core_stop,
  input  logic                     core_clear,
  input  logic                     core_ready,
  output logic                     core_valid,
  output logic [REQUEST_WIDTH-1:0] core_request,
  input  logic                     core_respond,
  input  logic [RESULT_WIDTH-1:0]  core_result
);

  logic                     request_toggle;
  logic                     waiting;
  logic [REQUEST_WIDTH-1:0] request_held;
  logic                     ack_sync;
  logic                     acked;

  logic                     request_sync;
  logic                     ack_toggle;
  logic                     busy;
  logic [RESULT_WIDTH-1:0]  result_held;
  logic                     new_request;
  logic                     reply;

  // hclk side
  assign idle = !waiting && !hclk_stop;
  assign acked = waiting && !hclk_stop && (ack_sync == request_toggle);

  always_ff @(posedge hclk) begin
    if (hclk_clear) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= acked;
      waiting <= (start && idle) || (waiting && !acked);
      if (start && idle) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // The request stays unchanged until the core has acknowledged it, and the
  // result until the next request, so both cross as held data.
  always_ff @(posedge hclk) begin
    if (start && idle) begin
      request_held <= request;
    end
  end

  hdrf_sync u_ack_sync (
    .clk (hclk),
    .rst (hclk_clear),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // core_clk side
  hdrf_sync u_request_sync (
    .clk (core_clk),
    .rst (core_clear),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign new_request = (request_sync != ack_toggle) && !busy && !core_stop && core_ready;
  assign reply = core_respond && busy && !core_stop;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      core_valid <= 1'b0;
    end else begin
      core_valid <= new_request;
      busy <= new_request || (busy && !reply);
      if (reply) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (new_request) begin
      core_request <= request_held;
    end
  end

  // result back to hclk
  if (WITH_RESULT) begin : g_result
    always_ff @(posedge core_clk) begin
      if (reply) begin
        result_held <= core_result;
      end
    end

    always_ff @(posedge hclk) begin
      if (acked) begin
        result <= result_held;
      end
    end
  end else begin : g_no_result
    assign result_held = '0;
    assign result = '0;
  end

endmodule
