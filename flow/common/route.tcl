source flow/common/setup.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $results/route
global_route -congestion_report_file $results/route/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/route/drc.rpt

# CHECKS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route/$level.spef
read_spef $results/route/$level.spef
global_connect
check_supplies
check_constrained
report_stage
write_stage route
