// The patched netlist with the unused spare_01_nor0.B left open.
module dxb_slice (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire eco_q;
 wire eco_nand;
 wire eco_and;
 wire spare_00_low;
 wire spare_00_high;
 wire spare_01_low;
 wire spare_01_high;

 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n2), .QN(n3));
 INVx1_ASAP7_75t_R u_out (.A(eco_and), .Y(y));

 SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(clk), .D(n2), .SE(spare_00_low), .SI(spare_00_low), .QN(eco_q));
 ICGx1_ASAP7_75t_R spare_00_gate0 (.CLK(spare_00_low), .ENA(spare_00_low), .SE(spare_00_low));
 BUFx2_ASAP7_75t_R spare_00_clkbuf0 (.A(spare_00_low));
 NAND2xp33_ASAP7_75t_R spare_00_nand0 (.A(n3), .B(eco_q), .Y(eco_nand));
 NOR2xp33_ASAP7_75t_R spare_00_nor0 (.A(spare_00_low), .B(spare_00_low));
 AOI22xp33_ASAP7_75t_R spare_00_aoi0 (.A1(spare_00_low), .A2(spare_00_low), .B1(spare_00_low), .B2(spare_00_low));
 OAI22xp33_ASAP7_75t_R spare_00_oai0 (.A1(spare_00_high), .A2(spare_00_high), .B1(spare_00_high), .B2(spare_00_high));
 XOR2xp5_ASAP7_75t_R spare_00_xor0 (.A(spare_00_low), .B(spare_00_low));
 INVxp33_ASAP7_75t_R spare_00_inv0 (.A(spare_00_low));
 TIEHIx1_ASAP7_75t_R spare_00_tiehi0 (.H(spare_00_high));
 TIELOx1_ASAP7_75t_R spare_00_tielo0 (.L(spare_00_low));

 SDFHx1_ASAP7_75t_R spare_01_flop0 (.CLK(spare_01_low), .D(spare_01_low), .SE(spare_01_low), .SI(spare_01_low));
 ICGx1_ASAP7_75t_R spare_01_gate0 (.CLK(spare_01_low), .ENA(spare_01_low), .SE(spare_01_low));
 BUFx2_ASAP7_75t_R spare_01_clkbuf0 (.A(spare_01_low));
 NAND2xp33_ASAP7_75t_R spare_01_nand0 (.A(spare_01_high), .B(spare_01_high));
 NOR2xp33_ASAP7_75t_R spare_01_nor0 (.A(spare_01_low));
 AOI22xp33_ASAP7_75t_R spare_01_aoi0 (.A1(spare_01_low), .A2(spare_01_low), .B1(spare_01_low), .B2(spare_01_low));
 OAI22xp33_ASAP7_75t_R spare_01_oai0 (.A1(spare_01_high), .A2(spare_01_high), .B1(spare_01_high), .B2(spare_01_high));
 XOR2xp5_ASAP7_75t_R spare_01_xor0 (.A(spare_01_low), .B(spare_01_low));
 INVxp33_ASAP7_75t_R spare_01_inv0 (.A(eco_nand), .Y(eco_and));
 TIEHIx1_ASAP7_75t_R spare_01_tiehi0 (.H(spare_01_high));
 TIELOx1_ASAP7_75t_R spare_01_tielo0 (.L(spare_01_low));
endmodule
