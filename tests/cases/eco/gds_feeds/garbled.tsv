net	x1	y1	x2	y2
VDD	30.000	10.000	30.500	50.000
VSS	90.000	10,000	90.500	50.000
