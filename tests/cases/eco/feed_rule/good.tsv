level	net	y_um	x1_um	x2_um	length_um	feeds	feed_x_um	free_west_um	free_east_um	cells	current_ma	drop_mv	along_mv	west_mv	between_mv	east_mv	worst_cell	clock_west	clock_east	selected	reason
dxb	VSS	117.180	168.750	174.744	5.994	2	169.480 174.100	0.730	0.644	25	0.0753	1.391	0.419	0.015	0.419	0.047	PHY_EDGE_ROW_429_4_Right_4197	-	-	-	-
dxb	VDD	116.910	216.054	222.048	5.994	1	218.272	2.218	3.776	32	0.0444	1.318	0.419	0.072	0.000	0.419	PHY_EDGE_ROW_428_6_Right_4852	-	-	-	-
