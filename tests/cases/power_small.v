module rze (clk_core,
    scan_en,
    scan_in,
    a,
    y,
    scan_out);
 input clk_core;
 input scan_en;
 input scan_in;
 input a;
 output y;
 output scan_out;

 wire clknet_0_clk_core;
 wire gated_clk;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;

 BUFx4_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 ICGx1_ASAP7_75t_L \u_datapath_gate.u_cell  (.CLK(clknet_0_clk_core),
    .ENA(a),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_window.g_row[0].slot_q[0]$_DFFE_PP_  (.CLK(clknet_0_clk_core),
    .D(_01_),
    .SE(scan_en),
    .SI(scan_in),
    .QN(_02_));
 SDFHx1_ASAP7_75t_L \u_window.g_row[0].slot_q[1]$_DFFE_PP_  (.CLK(clknet_0_clk_core),
    .D(_03_),
    .SE(scan_en),
    .SI(_04_),
    .QN(_05_));
 SDFHx1_ASAP7_75t_L \u_recon.plane[0]$_DFF_P_  (.CLK(gated_clk),
    .D(_03_),
    .SE(scan_en),
    .SI(_05_),
    .QN(scan_out));
 NAND2xp5_ASAP7_75t_L _10_ (.A(_02_),
    .B(a),
    .Y(_01_));
 INVx1_ASAP7_75t_L _11_ (.A(_06_),
    .Y(_03_));
 HB1xp67_ASAP7_75t_L hold1 (.A(_02_),
    .Y(_04_));
 HB1xp67_ASAP7_75t_L hold2 (.A(_05_),
    .Y(_06_));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(_05_),
    .Y(y));
 TIELOx1_ASAP7_75t_L spare_c00_tie0 (.L(_07_));
 INVx1_ASAP7_75t_L spare_c00_inv0 (.A(_07_),
    .Y());
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_L FILLER_0_1 ();
endmodule
