// Three of four cells in SLVT, over the share limit.
module rze(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_SL u0 ( .A(a), .Y(n0) );
  INVx1_ASAP7_75t_SL u1 ( .A(n0), .Y(n1) );
  INVx1_ASAP7_75t_SL u2 ( .A(n1), .Y(n2) );
  INVx1_ASAP7_75t_L u3 ( .A(n2), .Y(y) );
endmodule
