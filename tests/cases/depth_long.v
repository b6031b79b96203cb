// A path one stage longer than the depth limit: address register, macro, fourteen registers, out_data.
module rze(clk_core, out_data);
  input clk_core;
  output [0:0] out_data;
  DFFHQNx1_ASAP7_75t_L \u_linebuf.addr_q[0]  ( .CLK(clk_core), .D(n15), .QN(a0) );
  fakeram_256x64 \u_linebuf.u_macro  ( .clk(clk_core), .rd_out({ d0 }), .we_in(1'b0), .ce_in(1'b1), .addr_in({ a0 }), .wd_in({ 1'b0 }) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[1]  ( .CLK(clk_core), .D(d0), .QN(s1) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[2]  ( .CLK(clk_core), .D(s1), .QN(s2) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[3]  ( .CLK(clk_core), .D(s2), .QN(s3) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[4]  ( .CLK(clk_core), .D(s3), .QN(s4) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[5]  ( .CLK(clk_core), .D(s4), .QN(s5) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[6]  ( .CLK(clk_core), .D(s5), .QN(s6) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[7]  ( .CLK(clk_core), .D(s6), .QN(s7) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[8]  ( .CLK(clk_core), .D(s7), .QN(s8) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[9]  ( .CLK(clk_core), .D(s8), .QN(s9) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[10]  ( .CLK(clk_core), .D(s9), .QN(s10) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[11]  ( .CLK(clk_core), .D(s10), .QN(s11) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[12]  ( .CLK(clk_core), .D(s11), .QN(s12) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[13]  ( .CLK(clk_core), .D(s12), .QN(s13) );
  DFFHQNx1_ASAP7_75t_L \u_stage.q[14]  ( .CLK(clk_core), .D(s13), .QN(s14) );
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.out_data_q[0]$_DFF_P_  ( .CLK(clk_core), .D(s14), .QN(n15) );
  assign out_data[0] = n15;
endmodule
