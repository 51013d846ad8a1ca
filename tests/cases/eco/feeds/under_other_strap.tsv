feed	net	kind	name	layer	x1	y1	x2	y2
9	VDD	via	VIA45_1_2_58_58	-	174880	116958	-	-
9	VDD	via	VIA23_1_3_36_36	-	174100	116910	-	-
9	VDD	via	VIA34_1_2_58_52	-	174100	116958	-	-
9	VDD	wire	-	M3	174055	116893	174145	116927
9	VDD	wire	-	M3	174091	116893	174109	116975
9	VDD	wire	-	M4	174054	116946	174932	116970
