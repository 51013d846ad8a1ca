source flow/dxb/floorplan.tcl
