set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps, signal wires and fill hide the cells at this size, so they
# are left out, and the cells and the clock tree's wires show.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
