# A top buffer on a composite output path, swapped LVT to RVT: its worst
# path keeps +37 ps, over the setup margin and under the port margin
replace_cell [get_cells rebuffer67] BUFx3_ASAP7_75t_R
