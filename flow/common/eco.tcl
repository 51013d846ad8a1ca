source flow/common/setup.tcl
read_stage_parasitics route
report_stage
set block [ord::get_db_block]

# EDITS

# The level's ECO file makes its changes between the start and the end of an
# incremental global route, so that only the nets it touches are routed again.
set_dont_use $dont_use_cells
set before [masters_by_name]
global_route -start_incremental
source flow/$level/eco.tcl
legalize_changed $before
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/eco/drc.rpt
if {[check_antennas] > 0} {
  error "antenna violations after the ECO"
}

# CHECKS
global_connect
check_placement -verbose
check_supplies
write_stage eco
extract_stage eco
check_constrained
report_stage
