source flow/common/setup.tcl
file mkdir $results/final

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_verilog $results/final/$level.v
write_stage final
extract_stage final
check_constrained
report_clock_tree
report_stage
