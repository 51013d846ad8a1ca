// Slice netlist with four chains of two flops, in which a spare flop with its clock tied low sits in chain 1.
module dxb_slice (clk, rst_n, car_valid, car_index, car_beat, car_swap, cfg_valid, cfg_mem, cfg_addr,
    cfg_data, drn_valid, drn_pair, drn_data, scan_en, test_mode, scan_in, scan_out, bist_en, bist_done,
    bist_fail);
 input clk;
 input rst_n;
 input car_valid;
 input [2:0] car_index;
 input [63:0] car_beat;
 input car_swap;
 input cfg_valid;
 input [1:0] cfg_mem;
 input [3:0] cfg_addr;
 input [45:0] cfg_data;
 output drn_valid;
 output drn_pair;
 output [91:0] drn_data;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input bist_en;
 output bist_done;
 output bist_fail;

 wire chain0_first;
 wire chain1_first;
 wire chain2_first;
 wire chain3_first;
 wire chain3_inverted;
 wire spare_00_low;
 wire chain1_spare;

 SDFHx1_ASAP7_75t_R chain0_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
 SDFHx1_ASAP7_75t_R chain0_b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_first), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
 SDFHx1_ASAP7_75t_R chain1_b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_spare), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
 SDFHx1_ASAP7_75t_R chain2_b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain2_first), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
 SDFHx1_ASAP7_75t_R chain3_b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain3_first), .QN(chain3_inverted));
 INVx1_ASAP7_75t_R chain3_out (.A(chain3_inverted), .Y(scan_out[3]));
 TIELOx1_ASAP7_75t_R spare_00_tielo0 (.L(spare_00_low));
 SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(spare_00_low), .D(spare_00_low), .SE(spare_00_low), .SI(chain1_first), .QN(chain1_spare));
endmodule
