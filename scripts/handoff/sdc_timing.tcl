source flow/common/procs.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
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
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $level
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
