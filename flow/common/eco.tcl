source flow/common/setup.tcl
read_stage_parasitics route
report_stage
set block [ord::get_db_block]

# EDITS

# The level's ECO file makes its changes between the start and the end of an
# incremental global route, so that only the nets it touches are routed again.
set_dont_use $dont_use_cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
source flow/$level/eco.tcl

# Cells that the edits left as they were stay where they are, so that only
# new and resized cells move when the rows are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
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
