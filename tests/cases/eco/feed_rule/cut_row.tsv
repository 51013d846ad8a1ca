level	net	y_um	x1_um	x2_um	length_um	feeds	feed_x_um	free_west_um	free_east_um	cells	current_ma	drop_mv	along_mv	west_mv	between_mv	east_mv	worst_cell	clock_west	clock_east	selected	reason
dxb	VDD	96.390	216.054	222.048	5.994	1	218.272	2.218	3.776
