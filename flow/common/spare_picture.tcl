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
  put_box $channel $kind $box $units
}
put_cluster_outlines $channel $clusters $units
close $channel
if {[dict get $counts spare] == 0 || [dict get $counts decap] == 0} {
  error "$::env(DEF) holds [dict get $counts spare] spare and [dict get $counts decap] decap cells"
}
puts "picture: [dict size $clusters] clusters of [dict get $counts spare] spare cells, [dict get $counts decap] decap cells"
