// Stand-in top with a root clock buffer, one flop and two slice copies, the second mirrored.
module dxb (clk_core, scan_clk, scan_en, data_in, data_out);
 input clk_core;
 input scan_clk;
 input scan_en;
 input data_in;
 output data_out;

 wire clk_root;
 wire data_first;
 wire link;

 BUFx4_ASAP7_75t_R root_buffer (.A(clk_core), .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R input_flop (.CLK(clk_root), .D(data_in), .QN(data_first));
 dxb_slice u_slice0 (.clk(clk_root), .scan_en(scan_en), .d(data_first), .q(link));
 dxb_slice u_slice2 (.clk(clk_root), .scan_en(scan_en), .d(link), .q(data_out));
endmodule
