# A NAND2x1 turned into the NOR2x1 of the same width and flavour
replace_cell [get_cells _28746_] NOR2x1_ASAP7_75t_R
