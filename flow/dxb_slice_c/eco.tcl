source flow/dxb_slice/eco.tcl
