// ten flops, five of them behind a working clock gate
module acamar_cse (core_clk, fab_clk, test_mode, enable, d, q);
  input core_clk;
  input fab_clk;
  input test_mode;
  input enable;
  input d;
  output [9:0] q;
  wire gated;
  wire gated_buffered;
  wire gated_inverted;
  wire gated_twice;
  wire gated_alias;
  wire always_on;
  wire high;
  wire \u_core.root ;
  // a gate with a real enable, seen through a buffer, two inverters and an assign
  ICGx1_ASAP7_75t_R \u_core.gate  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(gated));
  BUFx2_ASAP7_75t_R clock_buffer (.A(gated), .Y(gated_buffered));
  INVx2_ASAP7_75t_R clock_inverter_0 (.A(gated_buffered), .Y(gated_inverted));
  INVx2_ASAP7_75t_R clock_inverter_1 (.A(gated_inverted), .Y(gated_twice));
  assign gated_alias = gated_twice;
  DFFHQNx1_ASAP7_75t_R \u_core.data[0]$_DFF_P_  (.CLK(gated), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_core.data[1]$_DFF_P_  (.CLK(gated_buffered), .D(d), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \u_core.data[2]$_DFF_P_  (.CLK(gated_inverted), .D(d), .SE(test_mode), .SI(d), .QN(q[2]));
  DFFHQNx2_ASAP7_75t_L \u_core.data[3]$_DFF_P_  (.CLK(gated_twice), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_SL \u_core.data[4]$_DFF_P_  (.CLK(gated_alias), .D(d), .QN(q[4]));
  // a gate whose enable is tied high gates nothing
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  ICGx1_ASAP7_75t_R \u_fab.gate  (.CLK(fab_clk), .ENA(high), .SE(test_mode), .GCLK(always_on));
  DFFHQNx1_ASAP7_75t_R \u_fab.data[0]$_DFF_P_  (.CLK(always_on), .D(d), .QN(q[5]));
  // straight from the clock ports, once through a buffer
  BUFx4_ASAP7_75t_R \u_core.root_buffer  (.A(core_clk), .Y(\u_core.root ));
  DFFHQNx1_ASAP7_75t_R \u_core.free[0]$_DFF_P_  (.CLK(\u_core.root ), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R \u_core.free[1]$_DFF_P_  (.CLK(core_clk), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R \u_fab.free[0]$_DFF_P_  (.CLK(fab_clk), .D(d), .QN(q[8]));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage_one$_DFF_PN0_  (.CLK(core_clk), .D(d), .RESETN(enable), .SETN(high), .QN(q[9]));
  // a latch is no flop
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(fab_clk), .D(d), .Q());
endmodule
