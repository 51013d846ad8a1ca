# _28842_ is a full adder left at SL on the slice's worst setup path (func at
# SS), which the swap stage leaves at 25.00 ps. At R it takes the path under
# the setup margin.
replace_cell [get_cells _28842_] FAx1_ASAP7_75t_R
