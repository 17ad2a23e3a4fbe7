// Small netlist for the spare check's self-test: one spare group whose flop
// sits between two scan flops of a gated leaf.
module spares (clk, enable, scan_en, scan_in, data, scan_out, result);
  input clk;
  input enable;
  input scan_en;
  input scan_in;
  input data;
  output scan_out;
  output result;
  wire gclk, se, low, first_qn, spare_qn, last_qn;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(se), .GCLK(gclk));
  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R first (.CLK(gclk), .D(data), .SE(se), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_R spare_0_0_flop0 (.CLK(gclk), .D(low), .SE(se), .SI(first_qn), .QN(spare_qn));
  SDFHx1_ASAP7_75t_R last (.CLK(gclk), .D(first_qn), .SE(se), .SI(spare_qn), .QN(last_qn));
  INVx1_ASAP7_75t_R out_inverter (.A(last_qn), .Y(result));
  BUFx2_ASAP7_75t_R out_buffer (.A(last_qn), .Y(scan_out));
  TIELOx1_ASAP7_75t_R spare_0_0_tie0 (.L(low));
  INVx1_ASAP7_75t_R spare_0_0_inv0 (.A(low));
  NAND2x1_ASAP7_75t_R spare_0_0_nand0 (.A(low), .B(low));
endmodule
