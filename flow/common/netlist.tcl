source flow/common/setup.tcl

# The netlist of a stage that writes none of its own
write_verilog $::env(NETLIST_OUT)
