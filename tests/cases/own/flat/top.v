// Stand-in top with two slice copies in a row.
module dxb (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire link;

 dxb_slice u_slice0 (.clk(clk_core), .d(data_in), .q(link));
 dxb_slice u_slice1 (.clk(clk_core), .d(link), .q(data_out));
endmodule
