source flow/common/setup.tcl

if {$::env(FROM_STAGE) in {route eco final}} {
  read_stage_parasitics $::env(FROM_STAGE)
} else {
  estimate_parasitics -placement
}
check_constrained
report_corners
