source flow/common/setup.tcl

# PORT BUFFERS

# Every port that switches meets a buffer first, so that the port sees one
# known load and the logic behind it one known driver.
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs

# REPAIR

# The scan enable is held by case analysis in the functional mode, and the
# repair leaves such nets alone unless told, so it needs -case_ports to get
# its buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_constrained
report_stage

write_verilog $results/place/placed.v
write_stage place
