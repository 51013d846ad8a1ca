source flow/common/read_layout.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# NEW CELLS
# Every cell that the released top lacks, fill aside, is highlighted, and
# the picture shows the area around them.
set released [dict create]
set channel [open $::env(RELEASED)]
foreach name [split [string trim [read $channel]] \n] {
  dict set released $name 1
}
close $channel
set xs {}
set ys {}
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  incr count
}
if {$count == 0} {
  error "no new cell in $::env(DEF)"
}
set margin [expr {10 * $units}]
set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

# BOXES
# One line for each cell in the area: new, released or macro, and its box
# in um, for the drawing script.
set channel [open $::env(BOXES) w]
puts $channel "area [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}]"
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match *SPACER* $type] || [string match *WELLTAP* $type]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
    continue
  }
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {[dict exists $released [$inst getName]]} {
    set kind released
  } else {
    set kind new
  }
  put_box $channel $kind $box $units
}
close $channel
puts [format "picture: %d new cells in %.1f %.1f %.1f %.1f um" $count \
  [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}]]
