// Event queue of one motion bank, eight entries with two pushes and one pop a cycle
module hdrf_event_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       push,
  input  logic [1:0][11:0] push_entry,
  input  logic             pop,
  input  logic             flush,
  output logic             head_valid,
  output logic [11:0]      head_entry,
  output logic             empty,
  output logic [1:0]       dropped,
  output logic [3:0]       flushed
);

  logic [11:0] entry [8];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic [1:0]  accept;

  // A full queue drops the event, and the second push only finds room after
  // the first one has taken its place.
  assign accept[0] = push[0] && count < 4'd8;
  assign accept[1] = push[1] && count + 4'(accept[0]) < 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      dropped       <= 2'd0;
      flushed       <= 4'd0;
    end else if (flush) begin
      read_pointer  <= write_pointer;
      count         <= '0;
      dropped       <= 2'd0;
      flushed       <= count + 4'(push[0]) + 4'(push[1]);
    end else begin
      write_pointer <= write_pointer + 3'(accept[0]) + 3'(accept[1]);
      read_pointer  <= read_pointer + 3'(pop);
      count         <= count + 4'(accept[0]) + 4'(accept[1]) - 4'(pop);
      dropped       <= 2'(push[0] && !accept[0]) + 2'(push[1] && !accept[1]);
      flushed       <= 4'd0;
    end
    if (!flush && accept[0]) begin
      entry[write_pointer] <= push_entry[0];
    end
    if (!flush && accept[1]) begin
      entry[write_pointer + 3'(accept[0])] <= push_entry[1];
    end
  end

  assign head_valid = count != 4'd0;
  assign head_entry = entry[read_pointer];
  assign empty      = count == 4'd0;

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

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(pop && count == 4'd0))
    else $error("pop from an empty event queue");

endmodule
