source flow/common/setup.tcl

# GLOBAL PLACEMENT
set_dont_use $dont_use_cells
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
check_constrained
check_supplies
report_stage
write_stage global
