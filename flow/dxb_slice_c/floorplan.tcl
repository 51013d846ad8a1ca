source flow/dxb_slice/floorplan.tcl
