source flow/common/setup.tcl
set stage $::env(STAGE)
file mkdir $results/$stage

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_verilog $results/$stage/$level.v
write_stage $stage
extract_stage $stage
check_constrained
report_clock_tree
report_stage
