source flow/common/read_layout.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# BOXES
# The whole die, with each cell's box in um by kind for the drawing script,
# and each spare cluster outlined 2 um around its cells.
set die [$block getDieArea]
set channel [open $::env(BOXES) w]
puts $channel "area [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
set clusters [dict create]
set counts [dict create spare 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    set kind spare
    dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } elseif {[string match DECAP* [$master getName]]} {
    set kind decap
  } elseif {$type eq "BLOCK"} {
    set kind macro
  } elseif {$type eq "CORE"} {
    set kind cell
  } else {
    continue
  }
  dict incr counts $kind
  puts $channel "$kind [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}
dict for {cluster corners} $clusters {
  set xs [concat [lmap {x0 y0 x1 y1} $corners {set x0}] [lmap {x0 y0 x1 y1} $corners {set x1}]]
  set ys [concat [lmap {x0 y0 x1 y1} $corners {set y0}] [lmap {x0 y0 x1 y1} $corners {set y1}]]
  puts $channel [format "cluster %.3f %.3f %.3f %.3f" \
    [expr {[tcl::mathfunc::min {*}$xs] / $units - 2}] [expr {[tcl::mathfunc::min {*}$ys] / $units - 2}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $units + 2}] [expr {[tcl::mathfunc::max {*}$ys] / $units + 2}]]
}
close $channel
if {[dict get $counts spare] == 0 || [dict get $counts decap] == 0} {
  error "$::env(DEF) holds [dict get $counts spare] spare and [dict get $counts decap] decap cells"
}
puts "picture: [dict size $clusters] clusters of [dict get $counts spare] spare cells, [dict get $counts decap] decap cells"
