source flow/dxb_slice/spare.tcl
