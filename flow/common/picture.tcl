source flow/common/read_layout.tcl

# Supply straps, signal wires and fill hide the cells at this size, so they
# are left out, and the cells and the clock tree's wires show.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
