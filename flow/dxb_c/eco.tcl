source flow/dxb/eco.tcl
