source flow/common/setup.tcl
set_propagated_clock [all_clocks]
file mkdir $results/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco/before.spef
read_spef $results/eco/before.spef

# EDITS

# The level's ECO file makes its changes between the start and the end of an
# incremental global route, so that only the nets it touches are routed again.
set_dont_use $dont_use_cells
remove_fillers
global_route -start_incremental
source flow/$level/eco.tcl
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/eco/drc.rpt
filler_placement $fill_cells
global_connect

# CHECKS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco/$level.spef
read_spef $results/eco/$level.spef
check_placement -verbose
check_supplies
check_constrained
report_stage

write_verilog $results/eco/eco.v
write_stage eco
