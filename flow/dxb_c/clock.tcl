source flow/dxb/clock.tcl
