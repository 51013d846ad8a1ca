set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/place/$level.odb"}]
set placed [expr {$database eq "build/$level/place/$level.odb"}]
source flow/$level/setup.tcl
if {![info exists design]} {
  set design $level
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# Every wire shape but vias, from special and routed wires alike, read once:
# net, whether it is a special wire, the net's signal type, layer, routing
# level and box.
proc wire_shapes {} {
  if {[info exists ::wire_shape_list]} {
    return $::wire_shape_list
  }
  set ::wire_shape_list {}
  foreach net [$::block getNets] {
    set name [$net getName]
    set type [$net getSigType]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
          lappend ::wire_shape_list [list $name 1 $type [$layer getName] [$layer getRoutingLevel] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          set layer [$shape getTechLayer]
          lappend ::wire_shape_list [list $name 0 $type [$layer getName] [$layer getRoutingLevel] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $::wire_shape_list
}

proc instances_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc index_of {inst word} {
  if {![regexp "${word}(\[0-9\]+)\[^0-9\]*$" [$inst getName] -> index]} {
    error "instance [$inst getName] has no index after $word"
  }
  return $index
}

# TARGETS

# Figures from the specification's floorplan section. Utilization is judged
# on the final layout, so a placed layout must lie a little below it: the
# clock tree, hold buffers and repair still add cells.
set targets(dxb_slice) {ratio 2.0 utilization 54 placed_utilization {48 54} chains 4}
# DXB-C's slice is held to its band on any layout but the placed one.
# Later stages add 3.4 points (67.0% placed, 70.4% final, working build of 2026-12-27), so 66% placed can still reach 69%.
set targets(dxb_slice_c) {ratio 2.0 utilization 70 final_utilization {69 71} placed_utilization {66 71} chains 4}
set targets(dxb) {ratio 1.5 chains 20 channel 12.0 monitor 24.0 memory fakeram_256x64 memory_order {0 1 4 5 2 3 6 7}
  clock_edge north clock_centre die east_channel 1}
# DXB-C's top: grade 1's outline rules on a smaller die, with the slices
# flush on the north and south edges and the bump columns centred
set targets(dxb_c) {ratio 1.5 chains 20 channel 12.0 monitor 24.0 memory fakeram_256x64 memory_order {0 1 4 5 2 3 6 7}
  clock_edge north clock_centre die east_channel 1 bump_columns centred}
# DXB-LR's own outline: the memories' height sets the die's, and the slice
# block, the memory row and the egress strip its width. Its memory row
# stands east of the slice block, so its slices have no east channel, and
# its clock pins stand at the slice block's middle channel.
set targets(dxb_lr) {ratio 2.72 chains 20 channel 12.0 monitor 24.0 memory fakeram7_2048x39
  memory_order {2 3 6 7 0 1 4 5} clock_edge south clock_centre slices east_channel 0}

# A level's own table first, else its design's
array set target [expr {[info exists targets($level)] ? $targets($level) : $targets($design)}]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - $target(ratio)) <= 0.005 * $target(ratio)}] \
  [format "%.3f x %.3f um, %.4f:1 against %g:1" $die_width $die_height $ratio $target(ratio)]

# UTILIZATION

# Standard cells, taps and macros over the core, as sign-off counts it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {!$placed && [info exists target(final_utilization)]} {
  lassign $target(final_utilization) low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% on the final layout, between %d%% and %d%%" $utilization $low $high]
} elseif {[info exists target(placed_utilization)]} {
  lassign $target(placed_utilization) low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% placed, between %d%% and %d%% for %d%% on the final layout" $utilization $low $high $target(utilization)]
} else {
  puts [format "INFO utilization: %.1f%%" $utilization]
}

# PINS

# Every signal pin lies on its edge, on a layer the level may route on.
set stream [open signoff/$level.limits.toml]
set limits_text [read $stream]
close $stream
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $limits_text -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M[0-9])"} $limits_text -> top_supply_layer]} {
  error "signoff/$level.limits.toml gives no routing layers"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

proc pin_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box yMin] == [$::die yMin]} {
    return south
  } elseif {[$box yMax] == [$::die yMax]} {
    return north
  } elseif {[$box xMin] == [$::die xMin]} {
    return west
  } elseif {[$box xMax] == [$::die xMax]} {
    return east
  }
  return inside
}

proc pin_layer_level {bterm} {
  set highest 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $highest
}

proc slices_in_order {} {
  return [lsort -command {apply {{a b} {expr {[index_of $a slice] - [index_of $b slice]}}}} [instances_of dxb_slice]]
}

# The clock pins stand at the die's centre or in the middle channel between
# the slices
set centre [expr {[$die xCenter]}]
if {[info exists target(clock_centre)] && $target(clock_centre) eq "slices"} {
  lassign [lmap inst [slices_in_order] {$inst getBBox}] box0 box1
  set centre [expr {([$box0 xMax] + [$box1 xMin]) / 2}]
}
set misplaced {}
set high_pins {}
array set span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  set x [[$bterm getBBox] xCenter]
  if {[pin_layer_level $bterm] > $top_level} {
    lappend high_pins $name
  }
  if {$design eq "dxb_slice"} {
    set expected south
    if {[regexp {^(car_|cfg_)} $name]} {
      set group 0
    } elseif {[regexp {^drn_} $name]} {
      set group 2
    } else {
      set group 1
    }
    lappend span($group) $x
  } else {
    if {[string match s_axis_car_* $name]} {
      set expected west
    } elseif {[string match m_axis_cmp_* $name]} {
      set expected east
    } elseif {$name in {clk_core rst_n}} {
      set expected $target(clock_edge)
    } else {
      set expected south
    }
    if {$name in {clk_core rst_n scan_clk} && abs($x - $centre) > $target(channel) * $units / 2} {
      lappend misplaced "$name off centre"
    }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name on $edge"
  }
}
verdict pin_edges [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every pin on its edge"}]
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "above $top_layer: [lrange $high_pins 0 9]" : "all pins at or below $top_layer"}]
if {$design eq "dxb_slice"} {
  set ordered [expr {[tcl::mathfunc::max {*}$span(0)] < [tcl::mathfunc::min {*}$span(1)] &&
                     [tcl::mathfunc::max {*}$span(1)] < [tcl::mathfunc::min {*}$span(2)]}]
  verdict pin_order $ordered "car_ and cfg_ west, clock and test in the middle, drn_ east"
}

# MACROS

# Each macro has its pins on one side edge: west in R0 and MX, east in MY
# and R180. That edge must face free core, at least a few microns of it,
# rather than another macro or the core's edge.
set channel_least 4.0

proc pin_edge_gap {inst} {
  set box [$inst getBBox]
  set facing_east [expr {[$inst getOrient] in {MY R180}}]
  if {$facing_east} {
    set gap [expr {[$::core xMax] - [$box xMax]}]
  } else {
    set gap [expr {[$box xMin] - [$::core xMin]}]
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} {
      continue
    }
    if {$facing_east && [$obox xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$obox xMin] - [$box xMax])}]
    } elseif {!$facing_east && [$obox xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$obox xMax])}]
    }
  }
  return [expr {double($gap) / $::units}]
}

proc check_memory_row {master word order} {
  set memories [instances_of $master]
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories]
  set indices [lmap inst $by_x {index_of $inst $word}]
  verdict "${master}_order" [expr {$indices eq $order}] "by x: $indices, wanted $order"
  set faults {}
  foreach inst $memories {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "[$inst getName] turned [$inst getOrient]"
    }
    set gap [pin_edge_gap $inst]
    if {$gap < $::channel_least} {
      lappend faults [format "%s pin edge faces %.2f um" [$inst getName] $gap]
    }
  }
  verdict "${master}_orientation" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults ", "] : "R0 or MY, every pin edge on a channel"}]
  return $memories
}

if {$design eq "dxb_slice"} {
  set route_table [check_memory_row fakeram_32x46 mem {0 1 2}]
  set banks [check_memory_row fakeregfile_32x46 bank {0 1 2 3}]
  set west_end [tcl::mathfunc::max {*}[lmap inst $route_table {[$inst getBBox] xMax}]]
  set east_start [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
  set north_row 1
  foreach inst [concat $route_table $banks] {
    if {[$core yMax] - [[$inst getBBox] yMax] > 0.1 * $units} {
      set north_row 0
    }
  }
  verdict macro_row [expr {$west_end < $east_start && $north_row}] \
    "route table west of the banks, all along the north edge"
} else {
  set memories [check_memory_row $target(memory) mem $target(memory_order)]

  # SLICES AND CHANNELS
  set slices [slices_in_order]
  lassign [lmap inst $slices {$inst getBBox}] box0 box1 box2 box3
  set orients [lmap inst $slices {$inst getOrient}]
  verdict slice_orientation [expr {$orients eq {R0 R0 MX MX}}] "u_slice0 to 3: $orients"
  set rows_right [expr {[$box0 xMax] <= [$box1 xMin] && [$box2 xMax] <= [$box3 xMin] &&
                        [$box0 yMin] >= [$box2 yMax] && [$box1 yMin] >= [$box3 yMax]}]
  verdict slice_rows $rows_right "slices 0 and 1 north, 2 and 3 south, west to east"
  set channels [list \
    "west [microns [expr {min([$box0 xMin], [$box2 xMin]) - [$die xMin]}]]" \
    "middle [microns [expr {max([$box1 xMin] - [$box0 xMax], [$box3 xMin] - [$box2 xMax])}]]" \
    {*}[expr {$target(east_channel) ? [list "east [microns [expr {[$die xMax] - min([$box1 xMax], [$box3 xMax])}]]"] : {}}] \
    "north [microns [expr {[$die yMax] - min([$box0 yMax], [$box1 yMax])}]]" \
    "south [microns [expr {max([$box2 yMin], [$box3 yMin]) - [$die yMin]}]]"]
  set wide 0
  foreach channel $channels {
    if {[lindex $channel 1] > $target(channel) || [lindex $channel 1] < 0} {
      set wide 1
    }
  }

  # Each channel above is the widest of its pair, so a slice past the die's
  # edge beside a flush one is caught here.
  set outside {}
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend outside [$inst getName]
    }
  }
  verdict channels [expr {!$wide && [llength $outside] == 0}] \
    "[join $channels {, }] um, limit $target(channel)[expr {[llength $outside] ? ", $outside outside the die" : ""}]"

  # MONITOR KEEP-OUT
  set half [expr {$target(monitor) / 2 * $units}]
  set left [expr {round($die_width / 3 * $units - $half)}]
  set right [expr {round($die_width / 3 * $units + $half)}]
  set bottom [expr {round($die_height / 2 * $units - $half)}]
  set top [expr {round($die_height / 2 * $units + $half)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $left $bottom $right $top]} {
      lappend intruders "row [$row getName]"
    }
  }
  verdict keepout_cells [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? [lrange $intruders 0 9] : "no cell or row in the monitor's 24 x 24 um"}]

  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right &&
        [$box yMin] <= $bottom && [$box yMax] >= $top} {
      set blocked 1
    }
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  set lower_layers {M1 M2 M3 M4}
  set missing [lmap layer $lower_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
  verdict keepout_blockages [expr {$blocked && [llength $missing] == 0}] \
    "placement blockage [expr {$blocked ? {present} : {missing}}], routing blockage missing on [expr {[llength $missing] ? $missing : {no layer}}]"

  set metal {}
  foreach item [wire_shapes] {
    lassign $item shape_net shape_special shape_type shape_layer shape_level x_min y_min x_max y_max
    if {$shape_layer in $lower_layers && $x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      lappend metal "$shape_net $shape_layer"
    }
  }
  verdict keepout_metal [expr {[llength $metal] == 0}] \
    [expr {[llength $metal] ? [lrange [lsort -unique $metal] 0 9] : "no M1 to M4 shape in the monitor"}]

  # BUMPS

  # The sites are derived here afresh: every site of the 50 um grid with its
  # centre inside the outline is a bump but for the four around the monitor,
  # and VDD and VSS alternate. Grade 1's grid has the monitor's centre at the
  # middle of one square, and DXB-C's keeps only its rows there. Each site
  # must have feed points on its own net within its pad, and each pad must
  # lie inside the outline. A BUMP_FILE in the environment stands in for the
  # level's own list.
  set bump_file [expr {[info exists ::env(BUMP_FILE)] ? $::env(BUMP_FILE) : "build/$level/floorplan/bumps.toml"}]
  set stream [open $bump_file]
  set bump_text [read $stream]
  close $stream
  set feeds {}
  foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $bump_text]
    if {$start < 0} {
      error "$bump_file has no sources for $net"
    }
    set list [string range $bump_text $start [string first "\n\]" $bump_text $start]]
    foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
      lappend feeds [list $net $x $y]
    }
  }
  set centre_x [expr {$die_width / 3}]
  set centre_y [expr {$die_height / 2}]
  set faults {}
  set sites {}

  # DXB-C's columns stand symmetric about the die's middle, as many as fit
  # with their 20 um pads inside, and its checkerboard counts from the
  # south-west site. The four sites nearest the monitor's centre are left
  # out, so a tie for the fourth is a fault.
  if {[info exists target(bump_columns)] && $target(bump_columns) eq "centred"} {
    set columns [expr {int(floor(($die_width - 20) / 50)) + 1}]
    set rows {}
    for {set row -10} {$row <= 10} {incr row} {
      set y [expr {$centre_y + 25 + 50 * $row}]
      if {$y > 0 && $y < $die_height} {
        lappend rows $y
      }
    }
    set candidates {}
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$die_width / 2 + 50 * ($column - ($columns - 1) / 2.0)}]
      for {set row 0} {$row < [llength $rows]} {incr row} {
        set y [lindex $rows $row]
        lappend candidates [list $x $y [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}] \
          [expr {hypot($x - $centre_x, $y - $centre_y)}]]
      }
    }
    set nearest [lsort -real -index 3 $candidates]
    if {[llength $nearest] < 5} {
      lappend faults "[llength $nearest] grid sites on the die, too few to leave four out"
    } elseif {[lindex $nearest 4 3] - [lindex $nearest 3 3] < 0.001} {
      lappend faults [format "the fourth and fifth sites both lie %.3f um from the monitor" [lindex $nearest 3 3]]
    }
    foreach site $candidates {
      if {$site ni [lrange $nearest 0 3]} {
        lappend sites [lrange $site 0 2]
      }
    }
  } else {
    for {set column -10} {$column <= 10} {incr column} {
      for {set row -10} {$row <= 10} {incr row} {
        set x [expr {$centre_x + 25 + 50 * $column}]
        set y [expr {$centre_y + 25 + 50 * $row}]
        if {$x <= 0 || $x >= $die_width || $y <= 0 || $y >= $die_height} {
          continue
        }
        if {$column in {-1 0} && $row in {-1 0}} {
          continue
        }
        lappend sites [list $x $y [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]]
      }
    }
  }

  set bumps 0
  set matched {}
  foreach site $sites {
    lassign $site x y net
    incr bumps
    if {$x < 10 || $x > $die_width - 10 || $y < 10 || $y > $die_height - 10} {
      lappend faults [format "pad at %.1f %.1f crosses the edge" $x $y]
    }
    set count 0
    foreach feed $feeds {
      lassign $feed feed_net feed_x feed_y
      if {abs($feed_x - $x) <= 10 && abs($feed_y - $y) <= 10} {
        if {$feed_net ne $net} {
          lappend faults [format "%s feed in the %s pad at %.1f %.1f" $feed_net $net $x $y]
        }
        incr count
        lappend matched $feed
      }
    }
    if {$count == 0} {
      lappend faults [format "no feed in the %s pad at %.1f %.1f" $net $x $y]
    }
  }
  if {[llength [lsort -unique $matched]] != [llength $feeds]} {
    lappend faults "[expr {[llength $feeds] - [llength [lsort -unique $matched]]}] feeds lie outside every pad"
  }
  verdict bumps [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [lrange $faults 0 9] : "$bumps bumps, [llength $feeds] feed points, all inside"}]
}

# SCAN CHAINS

# Each chain is traced back from its scan output through buffers and
# inverters, flop by flop, to its scan input.
proc driver_of {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      if {$net eq "NULL"} {
        return [list none {}]
      }
      continue
    }
    return [list pin $driver]
  }
}

# Spare flops stay off the chains, with every input tied, until a metal
# change uses them. A used spare, which the patch list's reader names in
# USED_SPARES, is a scan flop of the design.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set stream [open $::env(USED_SPARES)]
  foreach name [split [read $stream] \n] {
    if {$name ne ""} {
      dict set used_spares $name 1
    }
  }
  close $stream
}
set scan_flops {}
set spare_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [regexp {^spare_[0-9]+_flop[0-9]+$} [$inst getName]] &&
      ![dict exists $used_spares [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] &&
            !([string match DFFASRHQN* $master] && [string match *u_reset_sync* [$inst getName]])} {
    lappend other_flops [$inst getName]
  }
}
verdict scan_flops [expr {[llength $other_flops] == 0}] \
  [expr {[llength $other_flops] ? "not scan flops: [lrange $other_flops 0 9]" : "[llength $scan_flops] scan flops, none left out"}]

set chain_faults {}
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL"} {
    lappend chain_faults "no port scan_out\[$chain\]"
    continue
  }
  set net [$out getNet]
  set flops 0
  set through {}
  while 1 {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      if {$what ne "scan_in\[$chain\]"} {
        lappend chain_faults "chain $chain starts at $what"
      }
      break
    }
    if {$kind eq "none"} {
      lappend chain_faults "chain $chain is open after $flops flops"
      break
    }
    set inst [$what getInst]
    set pin [[$what getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict exists $seen $inst]} {
        lappend chain_faults "chain $chain meets [$inst getName] twice"
        break
      }
      dict set seen $inst $chain
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> block_chain]} {
      lappend through "[$inst getName] $block_chain"
      set net [[$inst findITerm "scan_in\[$block_chain\]"] getNet]
    } else {
      lappend chain_faults "chain $chain reaches [$inst getName]/$pin"
      break
    }
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain is open at [$inst getName]"
      break
    }
  }
  if {$design in {dxb dxb_lr} && $chain < 16} {
    set wanted "u_slice[expr {$chain / 4}] [expr {$chain % 4}]"
    if {$through ne [list $wanted] || $flops > 0} {
      lappend chain_faults "chain $chain holds $flops flops and passes [expr {[llength $through] ? $through : {no slice}}], not $wanted alone"
    }
  } else {
    if {[llength $through] > 0} {
      lappend chain_faults "chain $chain passes through $through"
    }
    lappend lengths $flops
  }
}
if {[dict size $seen] != [llength $scan_flops]} {
  lappend chain_faults "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops in no chain"
}
if {[$block findBTerm "scan_out\[$target(chains)\]"] ne "NULL"} {
  lappend chain_faults "more than $target(chains) scan outputs"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "own chains are uneven: $lengths"
}
foreach inst $spare_flops {
  if {[dict exists $seen $inst]} {
    lappend chain_faults "spare flop [$inst getName] is on chain [dict get $seen $inst]"
  }
  foreach pin {CLK D SE SI} {
    set net [[$inst findITerm $pin] getNet]
    lassign [expr {$net eq "NULL" ? {none {}} : [driver_of $net]}] kind what
    if {$kind ne "pin" || ![string match TIE* [[[$what getInst] getMaster] getName]]} {
      lappend chain_faults "spare flop [$inst getName] has $pin untied"
    }
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] {; }] : "$target(chains) chains, own chains of $lengths flops, [llength $spare_flops] spare flops off them"}]

# The enable reaches every scan flop through a tree of buffers.
set enable_loads 0
set unreached {}
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
foreach inst $scan_flops {
  lassign [driver_of [[$inst findITerm SE] getNet]] kind what
  if {$kind ne "port" || $what ne "scan_en"} {
    lappend unreached [$inst getName]
  }
}
verdict scan_enable [expr {[llength $unreached] == 0 && $port_loads <= 32}] \
  "port drives $port_loads pins, [llength $unreached] scan flops off the scan_en tree"

# ROUTING LAYERS

# The flow's settings and every wire keep to the level's layers.
set settings_top [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set clock_top [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
verdict layer_settings [expr {$settings_top <= $top_level && $clock_top <= $top_level}] \
  "signals $signal_layers, clocks $clock_layers, limit $top_layer"

set high_wires {}
foreach item [wire_shapes] {
  lassign $item shape_net shape_special shape_type shape_layer shape_level
  set limit [expr {$shape_special && $shape_type in {POWER GROUND} ? $supply_level : $top_level}]
  if {$shape_level > $limit} {
    lappend high_wires "$shape_net $shape_layer"
  }
}
verdict wire_layers [expr {[llength $high_wires] == 0}] \
  [expr {[llength $high_wires] ? [lrange [lsort -unique $high_wires] 0 9] : "signals to $top_layer, supplies to $top_supply_layer"}]

if {$failures > 0} {
  error "$failures layout checks failed"
}
puts "layout: every check passed"
