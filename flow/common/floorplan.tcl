source flow/common/setup.tcl

source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS

# A level fed by bumps rather than by supply pins has no terminals on its
# supply nets.
check_macros
check_supplies
foreach net {VDD VSS} {
  if {[llength [[[ord::get_db_block] findNet $net] getBTerms]] > 0} {
    check_power_grid -net $net -floorplanning
  } else {
    check_power_grid -net $net -floorplanning -dont_require_terminals
  }
}

write_stage floorplan
