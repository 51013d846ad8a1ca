source flow/common/setup.tcl

# Placed stages are timed on placement estimates, like the flow's own
# report, and routed ones on their extraction.
if {$::env(FROM_STAGE) in {route eco final spare spare_final vt_final}} {
  read_stage_parasitics $::env(FROM_STAGE)
} else {
  estimate_parasitics -placement
}
check_constrained

# WORST PATH OF EACH ENDPOINT
# Setup at SS and, from the tree on, hold at FF, in the SDC's unit (ps)
set stream [open $::env(REPORT) w]
puts $stream "check\tcorner\tstart\tend\tslack_ps"
foreach {check side corner} {setup max SS hold min FF} {
  if {$corner ni $corners} {
    continue
  }
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set paths [find_timing_paths -path_delay $side {*}$scene -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path $paths {
    puts $stream [format "%s\t%s\t%s\t%s\t%.2f" $check $corner [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $stream
puts "path families: endpoints in $::env(REPORT)"
