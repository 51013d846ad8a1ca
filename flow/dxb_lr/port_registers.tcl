# COMPOSITE OUTPUT REGISTERS
# Every register that drives an m_axis_cmp_* port stands in the egress strip
# in the row beside its pin, with a gap between it and the row's east end for
# the port buffer, and nothing else marks the strip: no region keeps the
# tree, the repair and hold buffers, spares or decap out of it. Global
# placement takes the registers as fixed; the placement stage puts each
# port buffer into its gap and fixes both after legalizing.

# Room left east of each register for its output inverter, the buffer that
# timing-driven global placement gives the port and the port buffer, with a
# size step each
set port_buffer_gap 2.16

# The composite ports, each with the register that drives it and the
# buffers and inverters between them, from the port back: the register's
# inverted output's inverter from synthesis, and the port buffer and the
# repair's buffers that the flow adds.
proc composite_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match m_axis_cmp_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set register ""
    set buffers {}
    while {$register eq ""} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        error "[$bterm getName]: no cell drives its net [$net getName]"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_egress.m_axis_cmp_* [$inst getName]] && [string match SDF* $master]} {
        set register $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
      } else {
        error "[$bterm getName]: [$inst getName] ($master) stands between the port and its register"
      }
    }
    lappend found [list $bterm $register $buffers]
  }
  if {[llength $found] != 74} {
    error "expected 74 composite ports, found [llength $found]"
  }
  return $found
}

# The middle of a port's pin
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The strip's rows: those east of the easternmost memory, each with the x at
# which its free sites end (the west edge of the fixed cells in its east
# half, its end cap), the composite registers aside.
proc strip_rows {} {
  set block [ord::get_db_block]
  set east_memory 0
  foreach inst [block_instances fakeram7_2048x39] {
    set east_memory [expr {max($east_memory, [[$inst getBBox] xMax])}]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $east_memory} {
      dict set rows [$row getName] [list $row [$box xMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]
        || [string match u_egress.m_axis_cmp_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict for {name entry} $rows {
      lassign $entry row free_end
      set row_box [$row getBBox]
      if {[$box yMin] == [$row_box yMin] && [$box xMin] + [$box xMax] > [$row_box xMin] + [$row_box xMax]
          && [$box xMin] < $free_end} {
        dict set rows $name [list $row [expr {min($free_end, [$box xMin])}]]
      }
    }
  }
  if {[dict size $rows] == 0} {
    error "no row east of the delay memories"
  }
  return $rows
}

# Places each register in the free strip row nearest its pin, at the row's
# free end less the buffer gap, and fixes it.
proc place_port_registers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gap [expr {round($::port_buffer_gap * $units)}]
  set rows [strip_rows]
  set taken {}
  set furthest 0
  foreach entry [composite_port_registers] {
    lassign $entry bterm register
    lassign [pin_centre $bterm] pin_x pin_y
    set width [[$register getMaster] getWidth]
    set best ""
    set best_distance Inf
    dict for {name row_entry} $rows {
      lassign $row_entry row free_end
      if {$name in $taken} {
        continue
      }
      set box [$row getBBox]
      set step [$row getSpacing]
      set x [expr {[$box xMin] + (($free_end - $gap - $width - [$box xMin]) / $step) * $step}]
      if {$x < [$box xMin]} {
        continue
      }
      set distance [expr {abs(($x + $width / 2) - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$distance < $best_distance} {
        set best [list $name $row $x [$box yMin]]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no free strip row for [$register getName]"
    }
    lassign $best name row x y
    lappend taken $name
    $register setOrient [$row getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    set furthest [expr {max($furthest, $best_distance)}]
  }
  puts [format "port registers: %d composite output registers placed beside their pins, the furthest %.2f um away" \
    [llength $taken] [expr {double($furthest) / $units}]]
}

# Puts the cells between each register and its port east of the register
# in the register's row, side by side in their order along the path.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set rows [strip_rows]
  set placed 0
  foreach entry [composite_port_registers] {
    lassign $entry bterm register buffers
    if {[llength $buffers] > 3} {
      error "[$bterm getName]: [llength $buffers] cells stand between the register and the port"
    }
    set register_box [$register getBBox]
    set row ""
    dict for {name row_entry} $rows {
      lassign $row_entry candidate free_end
      if {[[$candidate getBBox] yMin] == [$register_box yMin] && [[$candidate getBBox] xMin] <= [$register_box xMin]
          && [[$candidate getBBox] xMax] > [$register_box xMin]} {
        set row $candidate
        set end $free_end
      }
    }
    if {$row eq ""} {
      error "[$register getName] stands in no strip row"
    }
    set x [$register_box xMax]
    foreach cell [lreverse $buffers] {
      $cell setOrient [$row getOrient]
      $cell setLocation $x [$register_box yMin]
      $cell setPlacementStatus PLACED
      set x [expr {$x + [[$cell getMaster] getWidth]}]
      incr placed
    }
    if {$x > $end} {
      error "the cells of [$bterm getName] do not fit between [$register getName] and the row's end"
    }
    $register setPlacementStatus PLACED
  }
  puts "port registers: $placed inverters and buffers placed beside their registers"
}

# Fixes the registers and their buffers once legalized, for the tree and
# every later stage.
proc fix_port_cells {} {
  set count 0
  foreach entry [composite_port_registers] {
    lassign $entry bterm register buffers
    foreach inst [concat [list $register] $buffers] {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "port registers: $count registers, inverters and buffers fixed"
}
