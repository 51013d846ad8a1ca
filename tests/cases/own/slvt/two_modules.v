module leaf (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u0 (.A(a), .Y(y));
endmodule
module top (a, y);
  input a;
  output y;
  leaf u_leaf (.a(a), .y(y));
endmodule
