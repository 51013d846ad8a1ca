// Small top with two slice copies, a clock mux and cells that take their unit from a net or a driver.
module dxb (clk_core, scan_clk, test_mode, s_beat, scan_out);
 input clk_core;
 input scan_clk;
 input test_mode;
 input s_beat;
 output [1:0] scan_out;

 wire \u_clock_mux.clk ;
 wire \u_reset_sync.rst_n_sync ;
 wire select_n;
 wire clknet_0_u_clock_mux_clk;
 wire beat_q;
 wire net1;
 wire sync_q;
 wire tie_high;
 wire slice_scan0;
 wire slice_scan1;

 INVx1_ASAP7_75t_R \u_clock_mux.u_select_inv  (.A(test_mode),
    .Y(select_n));
 AO22x2_ASAP7_75t_R \u_clock_mux.u_select  (.A1(clk_core),
    .A2(select_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(\u_clock_mux.clk ));
 BUFx12_ASAP7_75t_R clkbuf_0_u_clock_mux_clk (.A(\u_clock_mux.clk ),
    .Y(clknet_0_u_clock_mux_clk));
 SDFHx1_ASAP7_75t_R \u_broadcast.car_beat[0]$_DFF_P_  (.CLK(clknet_0_u_clock_mux_clk),
    .D(s_beat),
    .SE(test_mode),
    .SI(s_beat),
    .QN(beat_q));
 BUFx2_ASAP7_75t_SL rebuffer1 (.A(beat_q),
    .Y(net1));
 AND2x2_ASAP7_75t_L _201_ (.A(s_beat),
    .B(test_mode),
    .Y(\u_reset_sync.rst_n_sync ));
 DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.u_first  (.CLK(clknet_0_u_clock_mux_clk),
    .D(tie_high),
    .RESETN(\u_reset_sync.rst_n_sync ),
    .SETN(tie_high),
    .QN(sync_q));
 TIEHIx1_ASAP7_75t_L \u_reset_sync.u_first_5  (.H(tie_high));
 dxb_slice u_slice0 (.clk(clknet_0_u_clock_mux_clk),
    .scan_en(test_mode),
    .car_beat({net1, sync_q}),
    .scan_out(slice_scan0));
 dxb_slice u_slice1 (.clk(clknet_0_u_clock_mux_clk),
    .scan_en(test_mode),
    .car_beat({net1, sync_q}),
    .scan_out(slice_scan1));
 BUFx2_ASAP7_75t_SL output1 (.A(slice_scan0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_SL output2 (.A(slice_scan1),
    .Y(scan_out[1]));
 fakeram_256x64 \u_delay.u_mem0.u_ram  (.clk(clknet_0_u_clock_mux_clk),
    .ce_in(tie_high));
 DECAPx10_ASAP7_75t_R FILL_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_2 ();
endmodule
