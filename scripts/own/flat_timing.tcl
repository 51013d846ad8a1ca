source flow/common/procs.tcl
source scripts/own/session.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set block $::env(BLOCK)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "flat timing $::mode $::corner: FAIL: $message"
  exit 1
}

foreach file [concat $::env(NETLISTS) $::env(TOP_SPEF) $::env(BLOCK_SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "$file does not exist"
  }
}

# LIBRARIES
set macros {fakeram_32x46 fakeregfile_32x46 fakeram_256x64 fakeram7_2048x39}
read_kit $corner [lmap macro $macros {set lib $platform/lib/NLDM/$macro.lib}]

# DESIGN AND PARASITICS
if {[catch {link_hierarchy $::env(NETLISTS) $top $block $::env(TOP_SPEF) $::env(BLOCK_SPEF)} copies]} {
  fail $copies
}
puts "flat timing: $top with [llength $copies] copies of $block ([join $copies {, }])"
if {[catch check_parasitics message]} {
  fail $message
}
puts "flat timing: every loaded driver has parasitics"

# CONSTRAINTS

# The SDC sets port delays from the mean clock arrival, which it measures
# only once it is told that the tree is built.
set ::clock_tree_built 1
# Where a file names the register that the port budgets count from, the
# constraints take it in place of the register nearest the mean.
if {[info exists ::env(PORT_REFERENCE)] && $::env(PORT_REFERENCE) ne ""} {
  if {![file readable $::env(PORT_REFERENCE)]} {
    fail "$::env(PORT_REFERENCE) does not exist"
  }
  source $::env(PORT_REFERENCE)
  if {![info exists ::port_reference_pin] || [llength [get_pins -quiet $::port_reference_pin]] != 1} {
    fail "$::env(PORT_REFERENCE) names no register clock pin of $top"
  }
}
if {[catch {read_constraints $::env(SDC_FILE)} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
if {[catch check_constrained message]} {
  fail $message
}

# The reference's clock arrival against the mean of the top's own
# registers and of every register of the flat design, midway between early
# and late as the constraints measure it.
if {[info exists ::port_reference_pin]} {
  set pin [get_pins $::port_reference_pin]
  set clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
  set all {}
  set own {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    dict for {sink time} $pins {
      lappend all $time
      if {![string match */* [get_full_name [$sink instance]]]} {
        lappend own $time
      }
      if {$sink eq $pin} {
        set at $time
      }
    }
  }
  if {![info exists at] || [llength $own] == 0} {
    fail "no $clock arrival at the reference [get_full_name $pin]"
  }
  set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "flat timing %s %s: reference %s at %.2f ps, %+.2f ps from the mean of the top's %d registers, %+.2f ps from that of all %d" \
    $mode $corner [get_full_name $pin] $at [expr {$at - $own_mean}] [llength $own] [expr {$at - $all_mean}] [llength $all]]
}

# SLACK
if {$::env(CHECK) eq "slack"} {
  set figures [list \
    setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
    hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]]
  foreach {name value} $figures {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      fail "$name is $value, so no path was timed"
    }
  }
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1

  set stream [open $::env(REPORT) w]
  puts $stream "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
  puts $stream [join [list $mode $corner {*}[lmap {name value} $figures {format %.1f $value}]] \t]
  close $stream
  puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $mode $corner {*}[lmap {name value} $figures {set value}]]
  if {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0} {
    fail "negative slack"
  }

  # The release's own targets lie above zero.
  foreach {name side} {SETUP_MIN_PS setup_wns HOLD_MIN_PS hold_wns} {
    if {[info exists ::env($name)] && $::env($name) ne "" && [dict get $figures $side] < $::env($name)} {
      fail [format "%s %.1f ps is under the target of %s ps" [lindex [split $side _] 0] [dict get $figures $side] $::env($name)]
    }
  }
  exit 0
}

# CELLS
# The worst late slack over the data pins of each listed block cell, taken
# over every copy of the block. A listed cell that no copy holds fails.
if {$::env(CHECK) eq "cells"} {
  set stream [open $::env(CELLS)]
  set names [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  set found [dict create]
  foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[regexp {^([^/]+)/(.+)$} $name -> copy inner] && $copy in $copies} {
      dict lappend found $inner $cell
    }
  }
  set stream [open $::env(REPORT) w]
  puts $stream "cell\tsetup_ps"
  set worst 1e30
  foreach name $names {
    if {![dict exists $found $name] || [llength [dict get $found $name]] != [llength $copies]} {
      fail "cell $name is not in every copy of $block"
    }
    set slack [tcl::mathfunc::min {*}[lmap cell [dict get $found $name] {lindex [worst_pin $cell max] 0}]]
    puts $stream [format "%s\t%.2f" $name $slack]
    set worst [expr {min($worst, $slack)}]
  }
  close $stream
  puts [format "flat timing %s %s: %d cells of %s, worst late slack %.1f ps" $mode $corner [llength $names] \
    $block $worst]
  exit 0
}

# CLOCK ARRIVALS

# Register clock pins, leaving out the clock gates, whose outputs are clocks
# themselves, and then every clock pin of the memories. Unused spare flops
# have their clocks tied and are no sinks of the tree, but a spare flop that
# the metal patch uses is a sink like any other register.
set used_flops {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set stream [open $::env(USED_SPARES)]
  foreach name [split [read $stream] \n] {
    if {[regexp {^spare_[0-9]+_flop[0-9]+$} $name]} {
      dict set used_flops $name 0
    }
  }
  close $stream
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $used_flops $name]} {
    dict set used_flops $name 1
  } elseif {[get_property $cell ref_name] in $macros || [regexp {(^|/)spare_[0-9]+_flop[0-9]+$} $name]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {1 in [lmap output $outputs {sta::is_clock $output}]} {
    continue
  }
  lappend sinks register $pin
}
dict for {name found} $used_flops {
  if {!$found} {
    fail "used spare flop $name is no register of $top"
  }
}
foreach macro $macros {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend sinks memory $pin
      }
    }
  }
}

set stream [open $::env(REPORT) w]
puts $stream "level\tkind\tpin\tearly_ps\tlate_ps"
set missing 0
foreach {kind pin} $sinks {
  set name [get_full_name $pin]
  set level $top
  if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $copies} {
    set level $prefix
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # A pin that no clock reaches reads inf and -inf, which are doubles as well.
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    puts "no clock arrival at $name"
    incr missing
    continue
  }
  puts $stream [join [list $level $kind $name [format %.2f $early] [format %.2f $late]] \t]
}
close $stream
if {$missing > 0} {
  fail "$missing clock pins have no clock arrival"
}
puts "flat timing $mode $corner: arrivals at [expr {[llength $sinks] / 2}] clock pins written to $::env(REPORT)"
