// Load enable of one port's output registers
// The module keeps its borders in synthesis, so that the late tready pin
// reaches every output register through this one gate and its buffer tree.
// Folded into each register's multiplexer, the pin took a short branch and a
// long one to the same register, and no hold buffer could then be placed
// without costing setup on the other.
(* keep_hierarchy *)
module hdrf_axis_load (
  input  logic tready,
  input  logic tvalid,
  output logic load
);

  assign load = tready || !tvalid;

endmodule
