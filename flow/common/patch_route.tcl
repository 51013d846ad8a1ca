source flow/common/setup.tcl

# DETAILED ROUTE
# The nets that the patch touched lost their wires, and the router wires
# them again around the released routing.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/patch_route/drc.rpt
if {[check_antennas] > 0} {
  error "antenna violations after the patch"
}

# CHECKS
global_connect
check_placement -verbose
check_supplies
write_stage patch_route
extract_stage patch_route
check_constrained
report_stage
