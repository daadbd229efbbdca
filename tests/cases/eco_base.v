// Netlist comparison case: two registers in a row behind a gate
module eco_case(clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire both;
  wire first_qn;
  wire second_qn;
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
  DFFHQNx1_ASAP7_75t_L second (
    .QN(second_qn),
    .CLK(clk),
    .D(first_qn)
  );
  INVx1_ASAP7_75t_L out (
    .A(second_qn),
    .Y(q)
  );
endmodule
