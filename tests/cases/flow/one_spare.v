module dxb_case (clk, slow, d, q);
  input clk;
  input slow;
  input d;
  output q;

  SDFHx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
  SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(slow), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());
endmodule
