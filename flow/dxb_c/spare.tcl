source flow/dxb/spare.tcl
