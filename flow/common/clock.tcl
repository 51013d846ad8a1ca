source flow/common/setup.tcl

# CLOCK TREE
set_dont_use $dont_use_cells
source flow/$level/clock.tcl

# The port budgets count from the mean clock arrival, which the constraints
# take from the built tree, so they are read again once it stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_supplies
estimate_parasitics -placement
check_constrained
report_stage
write_stage clock
