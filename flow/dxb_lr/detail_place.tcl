source flow/common/setup.tcl

# PORT BUFFERS

# Every port that switches meets a buffer first, so that the port sees one
# known load and the logic behind it one known driver.
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs

# Each composite output's buffer stands between its register and its pin
# (flow/dxb_lr/port_registers.tcl).
source flow/dxb_lr/port_registers.tcl
place_port_buffers

# REPAIR

# The scan enable is held by case analysis in the functional mode, and the
# repair leaves such nets alone unless told, so it needs -case_ports to get
# its buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# The BIST controller's data and selects, the write data and the addresses
# fan out over the 200 um of the memory row, where the buffers that the
# repair above adds for slew alone left the memory inputs 174 ps short.
# Setup is repaired here as well, so that the placed timing and the tree
# start from buffers sized for the wires.
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
fix_port_cells

# CHECKS
global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_constrained
report_stage

write_verilog $results/place/placed.v
write_stage place
