level	net	y_um	x1_um	x2_um	length_um	feeds	feed_x_um	free_west_um	free_east_um	cells	current_ma	drop_mv	along_mv	west_mv	between_mv	east_mv	worst_cell	clock_west	clock_east	selected	reason
dxb	VDD	96.390	216.054	222.048	5.994	1	218.272	2.218	3.776	36	0.0245	1.567	1.072	1.072	0.000	0.053	PHY_EDGE_ROW_352_east_6_Left_4413	clkbuf_leaf_1_u_clock_mux_clk	-	west	west end: a clock cell, 1.072 mV
dxb	VDD	121.230	1.080	287.280	286.200	53	2.272 7.672 13.072 18.472 23.872 29.272 34.672 40.072 45.472 50.872 56.272 61.672 67.072 72.472 77.872 83.272 88.672 94.072 99.472 104.872 110.272 115.672 121.072 126.472 131.872 137.272 142.672 148.072 153.472 158.872 164.272 169.672 175.072 180.472 185.872 191.272 196.672 202.072 207.472 212.872 218.272 223.672 229.072 234.472 239.872 245.272 250.672 256.072 261.472 266.872 272.272 277.672 283.072	1.192	4.208	828	0.2541	1.940	1.144	-0.000	1.144	0.000	clkbuf_leaf_28_u_clock_mux_clk	-	-	-	1.144 mV between feeds
dxb	VSS	117.180	168.750	174.744	5.994	2	169.480 174.100	0.730	0.644	25	0.0753	1.391	0.419	0.015	0.419	0.047	PHY_EDGE_ROW_429_4_Right_4197	-	-	-	-
dxb	VDD	116.910	216.054	222.048	5.994	1	218.272	2.218	3.776	32	0.0444	1.318	0.419	0.072	0.000	0.419	PHY_EDGE_ROW_428_6_Right_4852	-	-	-	-
