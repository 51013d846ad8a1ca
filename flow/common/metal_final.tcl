source flow/common/setup.tcl
source flow/common/patch_procs.tcl
source flow/$level/lock.tcl
set stage $::env(STAGE)
file mkdir $results/$stage

# DETAILED ROUTE
# Only the patched nets lost their wires. The router wires them around the
# released routing, which it may also mend where a new wire needs room.
# Antenna repair would add diodes to the base layers, so a violation stops
# the stage.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/$stage/drc.rpt
if {[check_antennas] > 0} {
  error "antenna violations after the metal patch"
}

# CHECKS
global_connect
check_placement -verbose
check_supplies
check_macros
write_verilog $results/$stage/$level.v
write_stage $stage
extract_stage $stage
check_constrained
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree
report_stage

# PATCHED PATHS
# The worst setup and hold slack through each patched endpoint, and the
# clock of each register that the patch made, against the released
# registers beside it and the decoder's.
foreach pattern $metal_report_pins {
  foreach pin [get_pins $pattern] {
    puts [format "patched path: %s setup %.1f hold %.1f" [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
set block [ord::get_db_block]
set released [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    dict set released [$inst getName] [[$inst getMaster] getName]
  }
}
report_patch_clocks [lmap name $metal_registers {list $name [[[$block findInst $name] getMaster] getName]}] $released
set decoder [lmap pin [get_pins -of_objects [get_cells u_decoder.* -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  get_property $pin arrival_max_rise
}]
puts [format "clock: the decoder's %d registers at %.1f to %.1f ps" [llength $decoder] \
  [tcl::mathfunc::min {*}$decoder] [tcl::mathfunc::max {*}$decoder]]
