// Static clock select between a functional and a test clock.
module rze_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  logic func_mode;

  // The kit has no two-input multiplexer cell. The select is static in every
  // mode, so an AND-OR gate with an inverted select is glitch free in use.
  INVx1_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_mode),
    .Y  (clk)
  );

endmodule
