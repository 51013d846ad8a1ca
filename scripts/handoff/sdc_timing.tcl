source flow/common/procs.tcl
source scripts/own/session.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "hand-off timing $::level $::mode $::corner: FAIL: $message"
  exit 1
}

foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE) $::env(BLOCK_LIBS)] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

# LIBRARIES
read_kit_liberty $corner $::env(BLOCK_LIBS)

# DESIGN
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
read_spef $::env(SPEF)

# CONSTRAINTS
if {[catch {read_constraints $::env(SDC_FILE)} message]} {
  fail $message
}
if {[catch check_constrained message]} {
  fail $message
}

# SLACK
set scene [lindex [sta::scenes] 0]
set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
set stream [open $::env(FIGURES) w]
puts $stream "corner\tsetup_ps\thold_ps"
puts $stream [format "%s\t%.4f\t%.4f" $corner $setup $hold]
close $stream
puts [format "hand-off timing %s %s %s: setup %.4f ps, hold %.4f ps" $level $mode $corner $setup $hold]
