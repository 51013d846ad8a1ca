# CLOCK TREE

# The clock is estimated on M5, on which its tree is routed, rather than at
# the platform's average wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_slew $tree_max_slew
