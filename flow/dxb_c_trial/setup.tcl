source flow/dxb_c/setup.tcl
