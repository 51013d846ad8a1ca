# rebuffer3329 is a buffer on the path into delay memory 1's write data
# wd_in[17], which the swap stage left at SLVT. At RVT its worst path keeps
# about +33 ps (run r39), over the 25 ps setup margin and under the 50 ps
# memory margin.
replace_cell [get_cells rebuffer3329] BUFx2_ASAP7_75t_R
