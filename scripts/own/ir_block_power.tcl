source flow/common/procs.tcl
source scripts/own/session.tcl

set corner $::env(CORNER)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "block power: FAIL: $message"
  exit 1
}

foreach file [concat $::env(NETLISTS) $::env(TOP_SPEF) $::env(BLOCK_SPEF) $::env(SDC_FILE) $::env(ACTIVITY) $::env(MEMORY_VIEWS)] {
  if {![file readable $file]} {
    fail "$file does not exist"
  }
}

# LIBRARIES
read_kit $corner $::env(MEMORY_VIEWS)

# DESIGN AND PARASITICS
if {[catch {link_hierarchy $::env(NETLISTS) $::env(TOP) $::env(BLOCK) $::env(TOP_SPEF) $::env(BLOCK_SPEF)} copies]} {
  fail $copies
}
if {[catch check_parasitics message]} {
  fail $message
}
puts "block power: [llength $copies] copies of $::env(BLOCK) ([join $copies {, }]), every loaded driver with parasitics"

set ::clock_tree_built 1
if {[catch {read_constraints $::env(SDC_FILE)} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

# ACTIVITY
# Every pin of every cell must take its activity from the virus window,
# given as a dump or as SAIF.
set format [expr {[file extension $::env(ACTIVITY)] eq ".saif" ? "saif" : "vcd"}]
if {[catch {read_$format -scope $::env(SCOPE) $::env(ACTIVITY)} message]} {
  fail "cannot read the activity of $::env(SCOPE) from $::env(ACTIVITY): $message"
}
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp -line "^$format\\s+(\[0-9\]+)" $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  fail "the activity annotation report could not be read"
}
if {$annotated == 0 || $unannotated > 0} {
  fail "$annotated pins take their activity from $::env(ACTIVITY) and $unannotated take none"
}
report_power

# INSTANCE POWER
# Memories draw the estimate given for their master on top of their view's
# own power.
set estimates [dict create {*}$::env(MEMORY_MW)]
set stream [open $::env(REPORT) w]
puts $stream "instance\tmaster\tpower_w"
set total 0.0
set count 0
foreach inst [get_cells -hier *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set master [get_property $inst ref_name]
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![string is double -strict $watts]} {
    fail "no power for [get_full_name $inst]"
  }
  if {[dict exists $estimates $master]} {
    set watts [expr {$watts + [dict get $estimates $master] * 1e-3}]
  }
  puts $stream "[string map {\\ {}} [get_full_name $inst]]\t$master\t$watts"
  set total [expr {$total + $watts}]
  incr count
}
close $stream
puts [format "block power: %d instances, %.2f mW at %s with the memory estimates, in %s" \
  $count [expr {$total * 1e3}] $corner $::env(REPORT)]
