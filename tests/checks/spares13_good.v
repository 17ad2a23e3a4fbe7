// Small netlist for the 1.3 spare check's self-test. A metal fix used three
// spares of group 0: the flop, moved to the free-running clock and loaded by
// the NAND, and the inverter, which drives out_gate. Group 1 is still spare.
module spares (clk, enable, scan_en, scan_in, data, scan_out, result);
  input clk;
  input enable;
  input scan_en;
  input scan_in;
  input data;
  output scan_out;
  output result;
  wire gclk, se, low0, low1, first_qn, spare_qn, spare1_qn, last_qn, fix_data, fix_flag;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(se), .GCLK(gclk));
  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R first (.CLK(gclk), .D(data), .SE(se), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_R spare_0_0_flop0 (.CLK(clk), .D(fix_data), .SE(se), .SI(first_qn), .QN(spare_qn));
  SDFHx1_ASAP7_75t_R spare_1_0_flop0 (.CLK(gclk), .D(low1), .SE(se), .SI(spare_qn), .QN(spare1_qn));
  SDFHx1_ASAP7_75t_R last (.CLK(gclk), .D(first_qn), .SE(se), .SI(spare1_qn), .QN(last_qn));
  NAND2x1_ASAP7_75t_R out_gate (.A(last_qn), .B(fix_flag), .Y(result));
  BUFx2_ASAP7_75t_R out_buffer (.A(last_qn), .Y(scan_out));
  NAND2x1_ASAP7_75t_R spare_0_0_nand0 (.A(data), .B(enable), .Y(fix_data));
  INVx1_ASAP7_75t_R spare_0_0_inv0 (.A(spare_qn), .Y(fix_flag));
  NOR2x1_ASAP7_75t_R spare_0_0_nor0 (.A(low0), .B(low0));
  TIELOx1_ASAP7_75t_R spare_0_0_tie0 (.L(low0));
  INVx1_ASAP7_75t_R spare_1_0_inv0 (.A(low1));
  NOR2x1_ASAP7_75t_R spare_1_0_nor0 (.A(low1), .B(low1));
  TIELOx1_ASAP7_75t_R spare_1_0_tie0 (.L(low1));
endmodule
