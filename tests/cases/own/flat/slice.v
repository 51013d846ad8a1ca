// Stand-in slice of two flops with an inverter between them.
module dxb_slice (clk, d, q);
 input clk;
 input d;
 output q;

 wire first;
 wire middle;

 DFFHQNx1_ASAP7_75t_R first_flop (.CLK(clk), .D(d), .QN(first));
 INVx1_ASAP7_75t_R middle_inverter (.A(first), .Y(middle));
 DFFHQNx1_ASAP7_75t_R last_flop (.CLK(clk), .D(middle), .QN(q));
endmodule
