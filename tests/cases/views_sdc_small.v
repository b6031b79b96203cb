module rze (clk_core,
    in_valid,
    out_valid);
 input clk_core;
 input in_valid;
 output out_valid;

 wire valid_qn;

 DFFHQNx1_ASAP7_75t_L valid_q (.CLK(clk_core),
    .D(in_valid),
    .QN(valid_qn));
 INVx2_ASAP7_75t_L output1 (.A(valid_qn),
    .Y(out_valid));
endmodule
