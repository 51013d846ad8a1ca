// Stand-in slice with a clock buffer, a clock gate and two flops.
module dxb_slice (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input d;
 output q;

 wire clk_buffered;
 wire clk_gated;
 wire first;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(d), .SE(scan_en), .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_R first_flop (.CLK(clk_buffered), .D(d), .QN(first));
 DFFHQNx1_ASAP7_75t_R last_flop (.CLK(clk_gated), .D(first), .QN(q));
endmodule
