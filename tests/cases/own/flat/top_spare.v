// Stand-in top with two slice copies in a row and two spare flops with their clocks tied.
module dxb (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire link;
 wire spare_00_low;

 dxb_slice u_slice0 (.clk(clk_core), .d(data_in), .q(link));
 dxb_slice u_slice1 (.clk(clk_core), .d(link), .q(data_out));
 TIELOx1_ASAP7_75t_R spare_00_tielo0 (.L(spare_00_low));
 SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(spare_00_low), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low));
 SDFHx1_ASAP7_75t_R spare_00_flop1 (.CLK(spare_00_low), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low));
endmodule
