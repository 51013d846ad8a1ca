source flow/common/read_layout.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# USED SPARES
# One name a line, as the patch list's reader writes them
set used [dict create]
set stream [open $::env(USED_SPARES)]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    dict set used $name 1
  }
}
close $stream

# BOXES
# The whole die and each cell's box in um by kind: the spares that the
# patch used, the other cells of their clusters outlined 2 um around them,
# and every other cell grey.
set die [$block getDieArea]
set channel [open $::env(BOXES) w]
puts $channel "area [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
set clusters [dict create]
set drawn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[dict exists $used $name]} {
    set kind new
    incr drawn
    regexp {^spare_([0-9]+)_} $name -> cluster
    dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } elseif {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[$master getType] eq "CORE"} {
    set kind cell
  } else {
    continue
  }
  put_box $channel $kind $box $units
}
put_cluster_outlines $channel $clusters $units
close $channel
if {$drawn != [dict size $used]} {
  error "$::env(DEF) holds $drawn of the [dict size $used] spares that the patch list uses"
}
puts "picture: $drawn used spares in [dict size $clusters] clusters"
