source flow/common/setup.tcl
source flow/common/patch_procs.tcl
read_stage_parasitics patch_route
set block [ord::get_db_block]
set released [dict create]
set channel [open $results/patch/released.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set released $name 1
}
close $channel

# REPAIR
# Setup and hold are repaired on the extracted wires, with the released
# cells held as they are and where they are.
global_route -start_incremental
set_dont_use $dont_use_cells
repair_new_cells $released
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/patch_eco/drc.rpt
if {[check_antennas] > 0} {
  error "antenna violations after the patch's repair"
}

# CHECKS
global_connect
check_placement -verbose
check_supplies
write_stage patch_eco
extract_stage patch_eco
check_constrained
report_stage
