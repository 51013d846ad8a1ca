source flow/common/setup.tcl

estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_worst_slack -min
report_tns
