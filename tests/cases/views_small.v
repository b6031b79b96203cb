module rze (clk_core,
    clk_ring,
    in_ready,
    in_valid,
    out_ready,
    out_valid,
    ring_in_valid,
    ring_out_valid,
    rst_core_n,
    rst_ring_n,
    scan_en,
    test_mode,
    in_data,
    out_data,
    ring_in_data,
    ring_out_data,
    scan_in,
    scan_out);
 input clk_core;
 input clk_ring;
 output in_ready;
 input in_valid;
 input out_ready;
 output out_valid;
 input ring_in_valid;
 output ring_out_valid;
 input rst_core_n;
 input rst_ring_n;
 input scan_en;
 input test_mode;
 input [1:0] in_data;
 output [0:0] out_data;
 input [0:0] ring_in_data;
 output [0:0] ring_out_data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire net1;

 BUFx2_ASAP7_75t_L input1 (.A(in_valid),
    .Y(net1));
 fakeram_256x64 u_macro (.clk(clk_core));
endmodule
