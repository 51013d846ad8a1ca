// The small slice with one cell of the SRAM flavour, whose Liberty files the flow never reads.
module dxb_slice (clk, scan_en, car_beat, drn_data, scan_out);
 input clk;
 input scan_en;
 input [1:0] car_beat;
 output drn_data;
 output scan_out;

 wire _01_;
 wire net1;
 wire net2;
 wire clknet_0_clk;
 wire u_accum_u_bank0_u_ram_clock3;
 wire gated_clk;
 wire beat_q;
 wire mixer_q;
 wire phase_q;
 wire accum_q;
 wire tie_low;
 wire spare_00_low;
 wire spare_00_high;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_SL u_accum_u_bank0_u_ram_clock3 (.A(clknet_0_clk),
    .Y(u_accum_u_bank0_u_ram_clock3));
 ICGx1_ASAP7_75t_R \u_accum.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(beat_q),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input1 (.A(car_beat[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \car_beat_q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net1),
    .SE(scan_en),
    .SI(scan_en),
    .QN(beat_q));
 AND2x2_ASAP7_75t_SRAM _01_ (.A(beat_q),
    .B(car_beat[1]),
    .Y(_01_));
 SDFHx1_ASAP7_75t_SL \g_lane[0].u_lane.u_mixer.out_i[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_01_),
    .SE(scan_en),
    .SI(beat_q),
    .QN(mixer_q));
 SDFHx1_ASAP7_75t_L \g_lane[1].u_lane.u_nco.g_phase[0].phase_value[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(mixer_q),
    .SE(scan_en),
    .SI(mixer_q),
    .QN(phase_q));
 BUFx2_ASAP7_75t_L hold1 (.A(mixer_q),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_accum.drn_data[0]$_DFF_P_  (.CLK(gated_clk),
    .D(net2),
    .SE(scan_en),
    .SI(phase_q),
    .QN(accum_q));
 BUFx2_ASAP7_75t_R output1 (.A(accum_q),
    .Y(drn_data));
 INVx1_ASAP7_75t_L _02_ (.A(scan_en),
    .Y(scan_out));
 fakeregfile_32x46 \u_accum.u_bank0.u_ram  (.wclk(u_accum_u_bank0_u_ram_clock3),
    .rclk(u_accum_u_bank0_u_ram_clock3),
    .wen_in(tie_low));
 TIELOx1_ASAP7_75t_L \u_accum.u_bank0.u_ram_7  (.L(tie_low));
 TIELOx1_ASAP7_75t_R spare_00_tielo0 (.L(spare_00_low));
 INVxp33_ASAP7_75t_R spare_00_inv0 (.A(spare_00_low),
    .Y(spare_00_high));
 FILLER_ASAP7_75t_R FILL_0_1 ();
 FILLERxp5_ASAP7_75t_SL FILL_0_2 ();
 DECAPx1_ASAP7_75t_L FILL_0_3 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_4 ();
endmodule
