source flow/common/setup.tcl
file mkdir $results/route

# GLOBAL ROUTE
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/route/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/route/drc.rpt

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check has nothing to find, but it stays to stop on any that a kit adds.
if {[check_antennas] > 0} {
  error "antenna violations after routing"
}

# CHECKS
global_connect
check_supplies
write_stage route
extract_stage route
check_constrained
report_stage
