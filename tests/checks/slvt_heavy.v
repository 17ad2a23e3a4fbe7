// ten standard cells, four of them SLVT, beside a tap and a macro that are not counted
module acamar_cse (core_clk, a, b, y, z);
  input core_clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_SL g3 (.A(n2), .B(b), .Y(n3));
  BUFx2_ASAP7_75t_SL g4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_R g5 (.A(n4), .B(a), .Y(n5));
  OR2x2_ASAP7_75t_R g6 (.A(n5), .B(b), .Y(n6));
  XOR2xp5_ASAP7_75t_L g7 (.A(n6), .B(a), .Y(n7));
  INVx2_ASAP7_75t_L g8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R \u_out.held[0]$_DFF_P_  (.CLK(core_clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_R tie_0 (.L(z));
  fakeram7_64x28 \u_table.macro  (.clk(core_clk), .ce_in(a), .we_in(b), .addr_in({ a, b, a, b, a, b }));
endmodule
