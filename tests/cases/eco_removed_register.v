// Netlist comparison case: eco_base.v without its second register
module eco_case(clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire both;
  wire first_qn;
  AND2x2_ASAP7_75t_L gate (
    .A(a),
    .B(b),
    .Y(both)
  );
  DFFHQNx1_ASAP7_75t_L first (
    .QN(first_qn),
    .CLK(clk),
    .D(both)
  );
  INVx1_ASAP7_75t_L out (
    .A(first_qn),
    .Y(q)
  );
endmodule
