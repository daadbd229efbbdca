// Partition counters and the registered counter select
module hdrf_quad_status (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  sts_sel,
  output logic [31:0] sts_data,
  // counters 0 to 2, kept by the capture FIFO
  input  logic [31:0] event_drops,
  input  logic [31:0] pixel_drops,
  input  logic [31:0] control_drops,
  // increments of counters 3 to 12
  input  logic [1:0]  queue_drops,
  input  logic [1:0]  event_accept,
  input  logic [3:0]  event_apply,
  input  logic [1:0]  rule_discard,
  input  logic [6:0]  bank_discard,
  input  logic        row_out,
  input  logic [1:0]  row_padded,
  input  logic        align_miss,
  input  logic        frame_broken,
  input  logic [1:0]  frame_taken,
  input  logic        band_reset
);

  logic [31:0] queue_drop_count;
  logic [31:0] accept_count;
  logic [31:0] apply_count;
  logic [31:0] discard_count;
  logic [31:0] rows_out_count;
  logic [31:0] padded_count;
  logic [31:0] miss_count;
  logic [31:0] broken_count;
  logic [31:0] frame_count;
  logic [31:0] band_reset_count;
  logic [7:0]  discard_step;
  logic [3:0]  select;

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_step <= '0;
    end else begin
      discard_step <= 8'(rule_discard) + 8'(bank_discard);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_drop_count <= '0;
      accept_count     <= '0;
      apply_count      <= '0;
      discard_count    <= '0;
      rows_out_count   <= '0;
      padded_count     <= '0;
      miss_count       <= '0;
      broken_count     <= '0;
      frame_count      <= '0;
      band_reset_count <= '0;
    end else begin
      queue_drop_count <= queue_drop_count + 32'(queue_drops);
      accept_count     <= accept_count + 32'(event_accept);
      apply_count      <= apply_count + 32'(event_apply);
      discard_count    <= discard_count + 32'(discard_step);
      rows_out_count   <= rows_out_count + 32'(row_out);
      padded_count     <= padded_count + 32'(row_padded);
      miss_count       <= miss_count + 32'(align_miss);
      broken_count     <= broken_count + 32'(frame_broken);
      frame_count      <= frame_count + 32'(frame_taken);
      band_reset_count <= band_reset_count + 32'(band_reset);
    end
  end

  // select register at the boundary, counter into the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      select   <= '0;
      sts_data <= '0;
    end else begin
      select <= sts_sel;
      case (select)
        4'd0:    sts_data <= event_drops;
        4'd1:    sts_data <= pixel_drops;
        4'd2:    sts_data <= control_drops;
        4'd3:    sts_data <= queue_drop_count;
        4'd4:    sts_data <= accept_count;
        4'd5:    sts_data <= apply_count;
        4'd6:    sts_data <= discard_count;
        4'd7:    sts_data <= rows_out_count;
        4'd8:    sts_data <= padded_count;
        4'd9:    sts_data <= miss_count;
        4'd10:   sts_data <= broken_count;
        4'd11:   sts_data <= frame_count;
        4'd12:   sts_data <= band_reset_count;
        default: sts_data <= '0;
      endcase
    end
  end

endmodule
