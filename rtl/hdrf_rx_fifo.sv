// Capture FIFO of one sensor port: 16 entries of two words and a lost bit,
// written in rx_clk and read in core_clk with 5-bit Gray pointers. The write
// side admits each word by its kind against the fill level that it sees, turns
// dropped words into idle ones and writes an entry only if a word is left. The
// read side prefetches the oldest entry into an output register.
module hdrf_rx_fifo (
  input  logic        rx_clk,
  input  logic        write_run,
  input  logic        write_clear,
  input  logic [33:0] pair_early,
  input  logic [33:0] pair_late,
  output logic [2:0]  drop_early,
  output logic [2:0]  drop_late,
  input  logic        core_clk,
  input  logic        read_run,
  input  logic        read_clear,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [68:0] rd_entry
);

  import hdrf_pkg::*;

  localparam int DEPTH = 16;
  localparam int PTR_WIDTH = 5;

  localparam int KIND_CONTROL = 2;

  function automatic logic [PTR_WIDTH-1:0] binary_to_gray(logic [PTR_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] gray_to_binary(logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] value;
    value = gray;
    for (int shift = 1; shift < PTR_WIDTH; shift = shift * 2) begin
      value = value ^ (value >> shift);
    end
    return value;
  endfunction

  // {control, pixels, event}
  function automatic logic [2:0] word_kind(logic [1:0] tag);
    case (tag)
      TAG_EVENT: return 3'b001;
      TAG_PIXELS: return 3'b010;
      TAG_CONTROL: return 3'b100;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic [2:0] fill_class(logic [PTR_WIDTH-1:0] fill);
    return {fill >= 5'd16, fill >= 5'd14, fill >= 5'd12};
  endfunction

  logic [68:0] storage [DEPTH];

  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] write_ptr_gray;
  logic [PTR_WIDTH-1:0] read_ptr_gray_rx;
  logic [PTR_WIDTH-1:0] read_ptr_rx;
  logic [2:0]           fill_level;
  logic                 lost_pending;

  logic [2:0]           kind_early;
  logic [2:0]           kind_late;
  logic [2:0]           admit;
  logic                 keep_early;
  logic                 keep_late;
  logic                 write;
  logic [68:0]          write_entry;
  logic [PTR_WIDTH-1:0] fill_now;
  logic [PTR_WIDTH-1:0] write_ptr_next;

  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH-1:0] read_ptr_gray;
  logic [PTR_WIDTH-1:0] write_ptr_gray_core;
  logic [PTR_WIDTH-1:0] read_ptr_next;
  logic                 entry_valid;
  logic [68:0]          entry_out;
  logic                 fifo_empty;
  logic                 load;

  // Write side

  hdrf_sync #(.WIDTH(PTR_WIDTH)) u_sync_read_ptr (
    .clk (rx_clk),
    .rst (write_clear),
    .d   (read_ptr_gray),
    .q   (read_ptr_gray_rx)
  );

  // admission by kind
  assign kind_early = word_kind(pair_early[33:32]);
  assign kind_late = word_kind(pair_late[33:32]);
  assign admit = {3{write_run}} & ~fill_level;
  assign keep_early = |(kind_early & admit);
  assign keep_late = |(kind_late & admit);
  assign drop_early = {3{write_run}} & kind_early & fill_level;
  assign drop_late = {3{write_run}} & kind_late & fill_level;
  assign write = keep_early | keep_late;

  assign write_entry = {lost_pending,
                        keep_late ? pair_late : 34'd0,
                        keep_early ? pair_early : 34'd0};

  always_ff @(posedge rx_clk) begin
    if (write) begin
      storage[write_ptr[3:0]] <= write_entry;
    end
  end

  // The fill level is registered as three threshold flags. Both candidates
  // for the next cycle come from flops, and the write only selects one. The
  // read pointer behind them is a cycle older, which can only overstate the fill.
  assign fill_now = write_ptr - read_ptr_rx;
  assign write_ptr_next = write_ptr + 5'd1;

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      write_ptr_gray <= '0;
      read_ptr_rx <= '0;
      fill_level <= '0;
      lost_pending <= 1'b0;
    end else begin
      read_ptr_rx <= gray_to_binary(read_ptr_gray_rx);
      if (write) begin
        write_ptr <= write_ptr_next;
        write_ptr_gray <= binary_to_gray(write_ptr_next);
        fill_level <= fill_class(fill_now + 5'd1);
      end else begin
        fill_level <= fill_class(fill_now);
      end
      lost_pending <= drop_early[KIND_CONTROL] | drop_late[KIND_CONTROL] | (lost_pending & ~write);
    end
  end

  // Read side

  hdrf_sync #(.WIDTH(PTR_WIDTH)) u_sync_write_ptr (
    .clk (core_clk),
    .rst (read_clear),
    .d   (write_ptr_gray),
    .q   (write_ptr_gray_core)
  );

  assign fifo_empty = read_ptr_gray == write_ptr_gray_core;
  assign load = read_run & ~fifo_empty & (~entry_valid | rd_ready);
  assign read_ptr_next = read_ptr + 5'd1;

  // The storage flops are clocked by rx_clk. An entry is read only after its
  // write pointer has passed the synchronizer, at least two core_clk edges
  // after the write, so the path through the read mux needs only a bounded delay.
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_ptr_gray <= '0;
      entry_valid <= 1'b0;
      entry_out <= '0;
    end else if (load) begin
      read_ptr <= read_ptr_next;
      read_ptr_gray <= binary_to_gray(read_ptr_next);
      entry_valid <= 1'b1;
      entry_out <= storage[read_ptr[3:0]];
    end else if (rd_valid & rd_ready) begin
      entry_valid <= 1'b0;
    end
  end

  assign rd_valid = entry_valid & read_run;
  assign rd_entry = entry_out;

endmodule
