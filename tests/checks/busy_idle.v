// four flops on a free-running clock, so the idle run keeps most of the power
module acamar_cse (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clock_buffered;
  wire stage_0;
  wire stage_1;
  wire stage_2;
  wire mixed;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_buffered));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage[0]$_DFF_P_  (.CLK(clock_buffered), .D(data_in), .QN(stage_0));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage[1]$_DFF_P_  (.CLK(clock_buffered), .D(stage_0), .QN(stage_1));
  XOR2xp5_ASAP7_75t_R mixer (.A(stage_0), .B(stage_1), .Y(mixed));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage[2]$_DFF_P_  (.CLK(clock_buffered), .D(mixed), .QN(stage_2));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage[3]$_DFF_P_  (.CLK(clock_buffered), .D(stage_2), .QN(data_out));
endmodule
