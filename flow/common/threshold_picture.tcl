source flow/common/read_layout.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# BLOCK BOX LISTS
# A hardened block whose master is paired with its own picture's box list
# is drawn with that list's boxes inside its outline, relative to the
# list's area.
set inner [dict create]
dict for {name path} $::env(BLOCK_BOXES) {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  lassign [lindex $lines 0] kind ax0 ay0 ax1 ay1
  if {$kind ne "area"} {
    error "$path does not begin with its area"
  }
  set boxes {}
  set cells 0
  foreach line [lrange $lines 1 end] {
    lassign $line kind x0 y0 x1 y1
    lappend boxes $kind [expr {$x0 - $ax0}] [expr {$y0 - $ay0}] [expr {$x1 - $ax0}] [expr {$y1 - $ay0}]
    if {$kind in {rvt lvt slvt}} {
      incr cells
    }
  }
  if {$cells == 0} {
    error "$path holds no cell with a threshold"
  }
  dict set inner $name [dict create width [expr {$ax1 - $ax0}] height [expr {$ay1 - $ay0}] boxes $boxes cells $cells]
}

# Each box of a block's list placed with the block's bounding box in um
proc put_block_boxes {channel boxes orient x0 y0 x1 y1} {
  foreach {kind u0 v0 u1 v1} $boxes {
    switch $orient {
      R0 {set box [list [expr {$x0 + $u0}] [expr {$y0 + $v0}] [expr {$x0 + $u1}] [expr {$y0 + $v1}]]}
      MX {set box [list [expr {$x0 + $u0}] [expr {$y1 - $v1}] [expr {$x0 + $u1}] [expr {$y1 - $v0}]]}
      MY {set box [list [expr {$x1 - $u1}] [expr {$y0 + $v0}] [expr {$x1 - $u0}] [expr {$y0 + $v1}]]}
      R180 {set box [list [expr {$x1 - $u1}] [expr {$y1 - $v1}] [expr {$x1 - $u0}] [expr {$y1 - $v0}]]}
    }
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind {*}$box]
  }
}

# BOXES
# The whole die and each cell's box in um, coloured by the threshold that
# its master's suffix names. Fill and tap cells are left out, and decap is
# drawn light.
set die [$block getDieArea]
set channel [open $::env(BOXES) w]
puts $channel "area [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
set counts [dict create rvt 0 lvt 0 slvt 0 decap 0]
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set box [$inst getBBox]
  if {$type eq "BLOCK" && ![dict exists $inner $name]} {
    put_box $channel macro $box $units
    continue
  }
  if {$type eq "BLOCK"} {
    # Only the four orientations that keep the block's rows horizontal are
    # drawn, and a rotated block stops the picture.
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] is placed $orient, which is not drawn"
    }
    set size [dict get $inner $name]
    set x0 [expr {[$box xMin] / $units}]
    set y0 [expr {[$box yMin] / $units}]
    set x1 [expr {[$box xMax] / $units}]
    set y1 [expr {[$box yMax] / $units}]
    if {abs($x1 - $x0 - [dict get $size width]) > 0.001 || abs($y1 - $y0 - [dict get $size height]) > 0.001} {
      error [format "%s is %.3f by %.3f um, its box list %.3f by %.3f um" [$inst getName] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] [dict get $size width] [dict get $size height]]
    }
    put_block_boxes $channel [dict get $size boxes] $orient $x0 $y0 $x1 $y1
    put_box $channel block $box $units
    dict incr blocks $name
    continue
  }

  if {[string match DECAP* $name]} {
    set kind decap
  } elseif {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } elseif {[regexp {_(R|L|SL)$} $name -> suffix]} {
    set kind [dict get {R rvt L lvt SL slvt} $suffix]
  } else {
    error "the master $name of [$inst getName] names no threshold"
  }
  dict incr counts $kind
  put_box $channel $kind $box $units
}
close $channel

if {[dict get $counts rvt] + [dict get $counts lvt] + [dict get $counts slvt] == 0} {
  error "$::env(DEF) holds no cell with a threshold"
}
set drawn {}
dict for {name path} $::env(BLOCK_BOXES) {
  if {![dict exists $blocks $name]} {
    error "$::env(DEF) places no $name to draw from $path"
  }
  lappend drawn "[dict get $blocks $name] $name with [dict get $inner $name cells] cells each"
}
set line "picture: RVT [dict get $counts rvt], LVT [dict get $counts lvt], SLVT [dict get $counts slvt], [dict get $counts decap] decap"
if {$drawn ne {}} {
  append line ", " [join $drawn ", "]
}
puts $line
