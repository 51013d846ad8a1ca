# LOGIC

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries read"
  }
  return $master
}

# A new register is made as the scan flop of its size and threshold, as the
# scan swap makes the released ones. Clock gates stay as they are.
proc scan_master {master} {
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    return SDFH$suffix
  }
  if {[string match ICG* $master]} {
    return $master
  }
  error "new register of $master has no scan twin"
}

# Nets whose pins change lose their wires before the incremental route, so
# that the router connects them anew.
set ::touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The net that an edit names: a new net, a released cell's output, or an
# input port's net after its port buffer.
proc patch_net {kind target target_pin} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $target]
      }
    }
    pin {
      set inst [$block findInst $target]
      if {$inst eq "NULL"} {
        error "the released layout has no cell $target"
      }
      set iterm [$inst findITerm $target_pin]
      if {$iterm eq "NULL"} {
        error "$target ([[$inst getMaster] getName]) has no pin $target_pin"
      }
      set net [output_net $iterm patch_[regsub -all {[^A-Za-z0-9_]} "$target $target_pin" _]]
    }
    port {
      set bterm [$block findBTerm $target]
      if {$bterm eq "NULL"} {
        error "no port $target"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
      }
    }
    default {
      error "the patch needs a $kind $target, which the layout script does not make"
    }
  }
  return [touch $net]
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$inst isDoNotTouch] &&
    ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Remove released logic that drives nothing, walking back from the nets
# that the rewiring left, each given with the register that it fed. Return
# each cell removed with that register.
proc sweep_unloaded {nets} {
  set block [ord::get_db_block]
  set removed {}
  set queue [lmap pair $nets {expr {[lindex $pair 0] eq "NULL" ? [continue] :
    [list [[lindex $pair 0] getName] [lindex $pair 1]]}}]
  while {[llength $queue]} {
    lassign [lindex $queue 0] name register
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "NULL"} {
      dict unset ::touched_nets [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![is_logic_cell $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [list [[touch [$iterm getNet]] getName] $register]
      }
    }
    set unloaded 1
    foreach output $outputs {
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        set unloaded 0
      }
    }
    if {!$unloaded} {
      continue
    }
    lappend removed [list [$inst getName] $register]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      dict unset ::touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
    lappend queue {*}$inputs
  }
  return $removed
}

# PLACEMENT

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED COVER}}]
}

# Put each cell at the mean of the placed pins on its nets, leaving out
# nets of more than 24 pins (clock, reset, scan enable).
proc place_at_neighbours {cells passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [is_placed [$other getInst]]} {
            lassign [pin_point $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {![llength $xs]} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2)}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $cells {
    if {![is_placed $inst]} {
      error "[$inst getName] has no placed neighbour"
    }
  }
}

# Held released cells keep their places and sizes while the legalizer and
# repair work on the new ones: LOCKED holds the released cells, dont-touch
# included, and PLACED frees those same cells again.
set ::held_cells {}

proc hold_released_cells {released status} {
  set block [ord::get_db_block]
  if {$status eq "PLACED"} {
    foreach inst $::held_cells {
      $inst setPlacementStatus PLACED
    }
    set ::held_cells {}
  }
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
      continue
    }
    if {$status eq "PLACED"} {
      $inst setDoNotTouch 0
    } else {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::held_cells $inst
      }
    }
  }
}

# Repair sizes and buffers only new cells, and places the cells that it
# adds.
proc repair_new_cells {released} {
  hold_released_cells $released LOCKED
  hold_released_nets $released setup
  repair_design
  repair_timing -setup -setup_margin $::setup_margin
  hold_released_nets $released hold
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  hold_released_cells $released PLACED
  hold_released_nets $released none
}

# Released nets held from repair. For setup, every net that a released
# cell or a port drives is held, so that repair buffers only nets that new
# cells drive and never puts a buffer in front of released loads. For hold,
# only nets with no new pin are held, so that a new register's input can
# take a hold buffer on a released net.
proc hold_released_nets {released kind} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set driven [expr {[llength [$net getBTerms]] > 0}]
    set all_released 1
    foreach iterm [$net getITerms] {
      set is_released [dict exists $released [[$iterm getInst] getName]]
      if {[$iterm isOutputSignal] && $is_released} {
        set driven 1
      }
      if {!$is_released} {
        set all_released 0
      }
    }
    switch $kind {
      setup {$net setDoNotTouch [expr {$driven || $all_released}]}
      hold {$net setDoNotTouch $all_released}
      none {$net setDoNotTouch 0}
    }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move each input pin of the new cells that sits on a released net to the
# net in that net's buffer tree with a load nearest to it, so that the
# released trunks gain no load and the new cell reads its signal nearby.
proc rehome_inputs {cells released} {
  set moved 0
  foreach inst $cells {
    set here [centre $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set best $net
      set best_distance Inf
      set nets [list $net]
      while {[llength $nets]} {
        set tree_net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$tree_net getITerms] {
          if {[$load isOutputSignal] || [$load getInst] eq $inst} {
            continue
          }
          set load_inst [$load getInst]
          if {[dict exists $released [$load_inst getName]] &&
              [regexp {^BUFx[0-9]+f?_} [[$load_inst getMaster] getName]]} {
            lappend nets [[$load_inst findITerm Y] getNet]
          }
          set length [distance $here [centre $load_inst]]
          if {$length < $best_distance} {
            set best $tree_net
            set best_distance $length
          }
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect [touch $best]
        incr moved
      }
    }
  }
  puts "patch: $moved new cell inputs moved to the nearest net of their buffer trees"
}

# SCAN

# The net on pin_name of the released cell of a master pattern nearest to
# inst.
proc nearest_net_of_pin {pin_name inst released pattern} {
  set here [centre $inst]
  set best NULL
  set best_distance Inf
  foreach other [[ord::get_db_block] getInsts] {
    if {![dict exists $released [$other getName]] || ![string match $pattern [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm $pin_name] getNet]
    set length [distance $here [centre $other]]
    if {$net ne "NULL" && $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "no released $pattern has a net on $pin_name"
  }
  return [touch $best]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "scan net [$net getName] has no driver"
}

# The chain of each flop in the top's own chains, traced back from each
# chain's scan output, and the chain's length.
proc own_chain_members {chains} {
  set block [ord::get_db_block]
  set members [dict create]
  set lengths [dict create]
  foreach chain $chains {
    set length 0
    set driver [lindex [trace_driver [[$block findBTerm "scan_out\[$chain\]"] getNet] NULL] 0]
    while {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      set flop [$driver getInst]
      dict set members [$flop getName] $chain
      incr length
      set driver [lindex [trace_driver [[$flop findITerm SI] getNet] NULL] 0]
    }
    dict set lengths $chain $length
  }
  return [list $members $lengths]
}

# Put a group of new scan flops into a chain as one segment, at the link
# from a driver to a flop's scan input that the segment lengthens least.
# The group is walked in the order given, or reversed where that is shorter.
proc insert_segment {flops chain members_name} {
  upvar $members_name members
  set best NULL
  set best_cost Inf
  set inside 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set inside [expr {$inside + [distance [centre [lindex $flops [expr {$index - 1}]]] [centre [lindex $flops $index]]]}]
  }
  foreach flop [[ord::get_db_block] getInsts] {
    if {![dict exists $members [$flop getName]] || [dict get $members [$flop getName]] != $chain} {
      continue
    }
    set from [driver_point [[$flop findITerm SI] getNet]]
    set to [centre $flop]
    foreach order [list $flops [lreverse $flops]] {
      set cost [expr {[distance $from [centre [lindex $order 0]]] + $inside +
        [distance [centre [lindex $order end]] $to] - [distance $from $to]}]
      if {$cost < $best_cost} {
        set best $flop
        set best_cost $cost
        set best_order $order
      }
    }
  }
  if {$best eq "NULL"} {
    error "chain $chain has no link for its new flops"
  }
  set input [$best findITerm SI]
  set net [touch [$input getNet]]
  foreach inst $best_order {
    [$inst findITerm SI] connect $net
    set net [touch [output_net [$inst findITerm QN] "[$inst getName]_scan"]]
    dict set members [$inst getName] $chain
  }
  $input disconnect
  $input connect $net
  puts [format "scan: %d new flops into chain %d before %s, %.1f um longer" [llength $flops] $chain \
    [$best getName] [expr {$best_cost / $::units}]]
}

# CLOCK

# Of a gated clock and the leaf nets of buffers below it, the one with a
# register clock pin nearest to inst.
proc nearest_leaf {gated inst} {
  set here [centre $inst]
  set nets [list $gated]
  set best NULL
  set best_distance Inf
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match CLKBUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set length [distance $here [centre $load]]
        if {$length < $best_distance} {
          set best $net
          set best_distance $length
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "no register on [$gated getName] or below it"
  }
  return [touch $best]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [$inst getName], not by a clock buffer"
      }
      return $inst
    }
  }
  error "clock net [$net getName] has no driver"
}

proc release_touched_wires {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "patch: [dict size $::touched_nets] nets to be routed again"
}

# The late clock arrival at each new register and clock gate in ps, against
# the range of the released registers' within 20 um of it.
proc report_patch_clocks {registers released} {
  set block [ord::get_db_block]
  set radius [expr {20.0 * [$block getDbUnitsPerMicron]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach register $registers {
    lassign $register name master
    set inst [$block findInst $name]
    set here [centre $inst]
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    set near {}
    foreach flop $flops {
      if {[distance $here [centre $flop]] <= $radius} {
        lappend near [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
      }
    }
    if {[llength $near]} {
      puts [format "clock: %s at %.1f ps, released registers within 20 um at %.1f to %.1f ps (%d)" \
        $name $arrival [tcl::mathfunc::min {*}$near] [tcl::mathfunc::max {*}$near] [llength $near]]
    } else {
      puts [format "clock: %s at %.1f ps, no released register within 20 um" $name $arrival]
    }
  }
}
