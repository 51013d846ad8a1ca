net	x1	y1	x2	y2	layers
VDD	30.000	10.000	30.500	50.000	M3 M4
VSS	90.000	10.000	90.500	50.000	M3 M4
