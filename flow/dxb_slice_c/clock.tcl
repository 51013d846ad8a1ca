source flow/dxb_slice/clock.tcl
