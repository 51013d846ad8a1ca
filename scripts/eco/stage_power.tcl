source flow/common/setup.tcl

proc fail {message} {
  puts "stage power: FAIL: $message"
  exit 1
}

# The outputs of every cell but the buffers and inverters, each with its
# function. Layout inserts, renames and removes buffers and inverters, and
# the timer carries a signal through them unchanged, so those take their
# activity from the cell that drives them.
proc named_outputs {} {
  set outputs [dict create]
  foreach inst [get_cells *] {
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set function [get_property [get_property $pin liberty_port] function]
      dict set outputs [get_full_name $pin] [list $pin [expr {$function eq "" ? "-" : $function}]]
    }
  }
  return $outputs
}

# ACTIVITY OF THE FINAL LAYOUT
# Every pin of the layout that made the dump must take its activity from
# it. Where several copies of a block are given, each pin keeps its highest
# toggle rate of them, with the duty that goes with it. The timer gives
# clock pins the clock's own rate, whatever the dump says.
if {$::env(STAGE) eq "activity"} {
  set outputs [named_outputs]
  set carried [dict create]
  foreach scope $::env(SCOPES) {
    if {[catch {read_vcd -nets -scope $scope $::env(ACTIVITY)} message]} {
      fail "cannot read the activity of $scope from $::env(ACTIVITY): $message"
    }
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated] ||
        ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
      fail "the activity annotation report could not be read"
    }
    if {$annotated == 0 || $unannotated > 0} {
      fail "$annotated pins take their activity from $scope and $unannotated take none"
    }
    set objects [concat [all_inputs] [lmap {name entry} $outputs {lindex $entry 0}]]
    foreach object $objects {
      set values [get_property $object activity]
      set name [get_full_name $object]
      if {![dict exists $carried $name] || [lindex $values 0] > [lindex [dict get $carried $name] 0]} {
        dict set carried $name $values
      }
    }
    puts "stage power: $annotated pins of $::env(FROM_STAGE) take their activity from $scope"
  }

  set stream [open $::env(CARRIED) w]
  puts $stream "pin\tdensity_per_s\tduty\torigin\tfunction"
  dict for {name values} $carried {
    set function [expr {[dict exists $outputs $name] ? [lindex [dict get $outputs $name] 1] : "-"}]
    puts $stream [join [list $name {*}$values $function] \t]
  }
  close $stream
  puts "stage power: [dict size $carried] inputs and outputs in $::env(CARRIED)"
  exit 0
}

# CARRIED ACTIVITY
if {[catch {open $::env(CARRIED)} stream]} {
  fail $stream
}
if {[gets $stream] ne "pin\tdensity_per_s\tduty\torigin\tfunction"} {
  fail "$::env(CARRIED) has no header"
}
set carried [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  lassign $fields name density duty origin function
  if {[llength $fields] != 5 || ![string is double -strict $density] || ![string is double -strict $duty]
      || $origin ni {vcd clock}} {
    fail "$::env(CARRIED): cannot read '$line'"
  }
  dict set carried $name [lrange $fields 1 end]
}
close $stream

# Densities are set in the SDC's time unit
set per_unit [sta::unit_scale time]
set set_pins {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $carried $name]} {
    fail "the input $name has no activity in $::env(CARRIED)"
  }
  lassign [dict get $carried $name] density duty
  set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
  lappend set_pins $port $density
}

# An output that the final layout lacks, or whose cell does something else
# there, takes the activity that the timer propagates to it, as buffers and
# inverters do.
set counts [dict create vcd 0 clock 0]
set propagated {}
dict for {name entry} [named_outputs] {
  lassign $entry pin function
  if {![dict exists $carried $name] || [lindex [dict get $carried $name] 3] ne $function} {
    lappend propagated $name
    continue
  }
  lassign [dict get $carried $name] density duty origin
  if {$origin eq "vcd"} {
    set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
    lappend set_pins $pin $density
  }
  dict incr counts $origin
}
foreach {object density} $set_pins {
  lassign [get_property $object activity] read
  if {abs($read - $density) > 1e-3 * $density} {
    fail "[get_full_name $object] reads $read toggles per second where $density was set"
  }
}
puts "stage power: [llength [all_inputs]] inputs and [dict get $counts vcd] cell outputs carry the final layout's\
  activity, [dict get $counts clock] clock outputs take the clock's, [llength $propagated] take the propagated activity"
foreach name [lrange $propagated 0 19] {
  puts "  propagated: $name"
}
report_activity_annotation

# INSTANCE POWER
estimate_parasitics -placement
report_power

set stream [open $::env(REPORT) w]
puts $stream "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set cells 0.0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  set watts [sta::instance_power $inst [sta::cmd_scene]]
  if {[llength $watts] != 4} {
    fail "no power for [get_full_name $inst]"
  }
  puts $stream [join [list [string map {\\ {}} [get_full_name $inst]] $master {*}$watts] \t]
  set total [expr {$total + [lindex $watts 3]}]
  if {[string match *_ASAP7_75t_* $master]} {
    set cells [expr {$cells + [lindex $watts 3]}]
  }
}
close $stream
puts [format "stage power: %s %s at %s, %.3f mW, of which the standard cells %.3f mW, in %s" $::env(LEVEL) \
  $::env(FROM_STAGE) $corner [expr {$total * 1e3}] [expr {$cells * 1e3}] $::env(REPORT)]
