// Load enable of one port's output registers
// The module keeps its borders in synthesis, so that the late tready pin
// reaches every output register through this one gate, its buffer tree and
// the register's own multiplexer in hdrf_axis_hold.
(* keep_hierarchy *)
module hdrf_axis_load (
  input  logic tready,
  input  logic tvalid,
  output logic load
);

  assign load = tready || !tvalid;

endmodule
