module over (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u2 (.A(n2), .Y(y));
endmodule
