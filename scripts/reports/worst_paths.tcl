source flow/common/setup.tcl
read_stage_parasitics $::env(FROM_STAGE)
check_constrained

set directory $::env(REPORT_DIR)
file mkdir $directory

# WORST PATHS

# One path per group, so that the worst of every group is at hand, and every
# endpoint's slack, so that sign-off's worst endpoint can be looked up here.
set stream [open $directory/worst.tsv w]
puts $stream "check\tcorner\tslack_ps"
foreach {check side corner} {setup max SS hold min FF} {
  set scene [lindex [sta::scenes] [lsearch -exact $corners $corner]]
  puts $stream [format "%s\t%s\t%.4f" $check $corner [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
  report_checks -path_delay $side -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > $directory/${check}_$corner.rpt
  report_checks -path_delay $side -corner $corner -format end -group_path_count 10000000 \
    -digits 4 > $directory/${check}_${corner}_ends.rpt
}
close $stream
puts "worst paths: reports in $directory"
