# PORT REFERENCE PICK
# Row 9.3's rule on one stage of a top: the top's register nearest the mean
# clock arrival of the top's own registers (the slices and memories are
# macros and left out), at the one corner loaded (SS) in the mode's
# constraints (func), with the stage's extraction. Prints the pick and its
# arrival against that mean; the pick is then written into the level's
# port_reference.tcl by hand and kept by name.
source flow/common/setup.tcl
read_stage_parasitics $::env(FROM_STAGE)
set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_core"}]
set found [::clock_arrival::sinks $clock]
if {[dict size $found] != 1} {
  error "expected the arrivals of one corner, found [dict size $found]"
}
set pins [lindex $found 1]
set mean [::clock_arrival::mean $pins]
lassign [at_mean_arrival $clock] - - - pin
dict for {sink time} $pins {
  if {$sink eq $pin} {
    set at $time
  }
}
if {![info exists at]} {
  error "the pick [get_full_name $pin] has no arrival"
}
puts [format "port reference %s %s: %s at %.2f ps, %+.2f ps from the mean of %d registers" \
  $::env(FROM_STAGE) $corner [get_full_name $pin] $at [expr {$at - $mean}] [dict size $pins]]
