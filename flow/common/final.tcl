source flow/common/setup.tcl
set_propagated_clock [all_clocks]
file mkdir $results/final

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/$level.spef
read_spef $results/final/$level.spef
check_supplies
check_macros
check_constrained
report_stage

write_verilog $results/final/final.v
write_stage final
