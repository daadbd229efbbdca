// Load-or-hold choice in front of one port's output registers
// The module keeps its borders in synthesis, so that the load enable reaches
// each output register's D pin through this one multiplexer, whatever logic
// makes the next beat. Merged with the choice between the skid and the FIFO
// head, the enable reached a register through one gate on one branch and
// three on another, and a hold buffer for the short branch then cost setup on
// the long one.
(* keep_hierarchy *)
module hdrf_axis_hold #(
  parameter int WIDTH = 67
) (
  input  logic             load,
  input  logic [WIDTH-1:0] next,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] d
);

  assign d = load ? next : held;

endmodule
