source flow/common/setup.tcl
source flow/dxb_lr/port_registers.tcl

# COMPOSITE OUTPUT REGISTERS
# Fixed beside their pins before the rest is placed, so that the egress
# logic is drawn towards them and the chains are stitched through them
# where they stand.
place_port_registers

# GLOBAL PLACEMENT
set_dont_use $dont_use_cells
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
check_constrained
check_supplies
report_stage
write_stage global
