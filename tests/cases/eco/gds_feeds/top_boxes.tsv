net	x1	y1	x2	y2	layers
VDD	140.000	20.000	140.500	60.000	M3 M4
VSS	146.000	20.000	146.500	60.000	M3 M4
