source flow/common/procs.tcl
source scripts/own/session.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set block $::env(BLOCK)
set kinds $::env(KINDS)
set_thread_count $::env(THREADS)
set macros {fakeram_32x46 fakeregfile_32x46 fakeram_256x64 fakeram7_2048x39}

proc fail {message} {
  puts "clock slew $::level $::mode $::corner: FAIL: $message"
  exit 1
}

set inputs [concat $::env(NETLISTS) $::env(TOP_SPEF) $::env(SDC_FILE)]
if {$block ne ""} {
  lappend inputs $::env(BLOCK_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file does not exist"
  }
}

# LIBRARIES
read_kit $corner [lmap macro $macros {set lib $platform/lib/NLDM/$macro.lib}]

# DESIGN AND PARASITICS
# At the top every cell of both levels is timed where it stands.
set block_spef [expr {$block ne "" ? $::env(BLOCK_SPEF) : ""}]
if {[catch {link_hierarchy $::env(NETLISTS) $top $block $::env(TOP_SPEF) $block_spef} copies]} {
  fail $copies
}

# CONSTRAINTS

# The SDC sets port delays from the mean clock arrival, which it measures
# only once it is told that the tree is built.
set ::clock_tree_built 1
if {[catch {read_constraints $::env(SDC_FILE)} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
if {[catch clock_path_limits message]} {
  fail $message
}
set limits $message

# CLOCK PINS

# Every leaf pin that the timer puts on a clock network, by kind. At the top
# a pin of a block copy whose net has no driver inside the copy is where the
# top's tree enters that copy.
proc pin_kind {pin master} {
  if {$master in $::macros} {
    return memory
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return buffer
  }
  return mux
}

proc entry_pin {pin} {
  if {[get_property $pin direction] ne "input"} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
      return 0
    }
  }
  return 1
}

set pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend pins $pin
  }
}

# Clock drivers without parasitics would be timed as if they had no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  fail "the parasitic annotation report could not be read"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [sta::is_clock $pin]} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] clock drivers have no parasitics, such as [lindex $bare 0]"
}

# SLEWS
set rows {}
set counts {}
set missing {}
set clockless {}
set unlimited {}
foreach pin $pins {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set part $top
  if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $copies} {
    set part $prefix
  }
  set kind [pin_kind $pin $master]
  if {$part ne $top && [entry_pin $pin]} {
    set kind slice
  }

  set values {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    lappend missing $name
    continue
  }
  set slew [tcl::mathfunc::max {*}$values]

  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend clockless $name
    continue
  }
  set limit Inf
  foreach clock $clocks {
    set clock_name [get_name $clock]
    if {![dict exists $limits $clock_name]} {
      lappend unlimited $clock_name
      continue
    }
    set limit [expr {min($limit, [dict get $limits $clock_name])}]
  }
  if {$limit == Inf} {
    continue
  }
  dict incr counts $kind
  lappend rows [list $part $kind $name $master $slew $limit]
}
if {[llength $missing] > 0} {
  fail "[llength $missing] clock pins have no slew, such as [lindex $missing 0]"
}
if {[llength $clockless] > 0} {
  fail "[llength $clockless] clock pins have no clock, such as [lindex $clockless 0]"
}
if {[llength $unlimited] > 0} {
  fail "no clock-path transition limit in $::env(SDC_FILE) for [lindex [lsort -unique $unlimited] 0]"
}
foreach kind $kinds {
  if {![dict exists $counts $kind]} {
    fail "no $kind pin on the clock network"
  }
}
foreach copy $copies {
  if {[llength [lsearch -all -index 0 [lsearch -all -inline -index 1 $rows slice] $copy]] == 0} {
    fail "no clock pin where the top's tree enters $copy"
  }
}

# REPORT
set stream [open $::env(REPORT) w]
puts $stream [join {level mode corner part kind pin cell slew_ps limit_ps result} \t]
set over {}
set worst {}
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row part kind name master slew limit
  set result ok
  if {$slew > $limit} {
    set result over
    lappend over $row
  }
  if {$worst eq ""} {
    set worst $row
  }
  puts $stream [join [list $level $mode $corner $part $kind $name $master [format %.2f $slew] [format %.2f $limit] $result] \t]
}
close $stream

foreach row [lrange $over 0 19] {
  lassign $row part kind name master slew limit
  puts [format "over the limit: %s %s (%s) %.1f ps, limit %.1f ps" $kind $name $master $slew $limit]
}
set summary [join [lmap kind [lsort [dict keys $counts]] {format "%d %s" [dict get $counts $kind] $kind}] ", "]
lassign $worst part kind name master slew limit
set verdict [expr {[llength $over] > 0 ? "FAIL: [llength $over] pins over the limit" : "pass"}]
puts [format "clock slew %s %s %s: %d pins (%s), worst %.1f ps at %s, limit %.1f ps, %s" \
  $level $mode $corner [llength $rows] $summary $slew $name $limit $verdict]
exit [expr {[llength $over] > 0}]
