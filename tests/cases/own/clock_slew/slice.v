// Stand-in slice whose one small clock buffer drives a flop, a clock gate and
// a memory over a long wire.
module dxb_slice (clk, d, q);
 input clk;
 input d;
 output q;

 wire root;
 wire gated;
 wire first;

 BUFx4_ASAP7_75t_R root_buffer (.A(clk), .Y(root));
 DFFHQNx1_ASAP7_75t_R first_flop (.CLK(root), .D(d), .QN(first));
 ICGx2_ASAP7_75t_SL gate (.CLK(root), .ENA(d), .SE(d), .GCLK(gated));
 DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated), .D(first), .QN(q));
 fakeram_32x46 memory (.clk(root), .ce_in(d), .we_in(d));
endmodule
