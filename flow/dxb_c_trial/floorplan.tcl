source flow/dxb_c/floorplan.tcl
