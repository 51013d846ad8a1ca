# BIST ENABLE STAGE: DXB-LR'S OWN EDITS
# Threshold steps and timing repair left paths from bist_en 32.8 ps short of
# half the period at SS in bist mode (sign-off, run r45), on two kinds of
# path that repair could not take further:
# - To the four slices' bist_en pins, -17.6 ps in the flow's timer on run
#   r45's layout (run r46), through chains with more buffers than their
#   length needs. The chain to the west slices loses its weak first buffer
#   and the one before slice 0's pin, the one to slice 3 its last, 1.5 um
#   from the pin, and the east slices' buffer is fed from the junction
#   above the south slices, ahead of the buffer that drives the composite
#   registers' enable logic. These edits come ahead of timing repair, which
#   then works on what they leave.
# - To the composite output registers in the egress strip, 250 um east of
#   the pin, whose outputs to the pins kept about 240 ps of setup slack at
#   SS on run r45's layout. After timing repair, which shows how much delay
#   they need, the clock tree over them is delayed: the branches whose
#   leaves all clock composite registers, then each clock buffer under them,
#   top first, take a clock buffer ahead of them, the slowest that keeps the
#   limits below, and then smaller sizes, while their registers' paths from
#   bist_en miss the margin. The other registers on those leaves move with
#   them.
# Timing repair then runs again, and hold is repaired to the threshold
# stages' hold margin off the paths from bist_en (hold_repair_off_bist),
# since the later clock takes hold from the paths into the delayed
# registers.

# The composite output registers and the margin that their paths from
# bist_en keep at SS in the flow's timer, which read those paths 3.2 ps
# better than sign-off in run r45.
set bist_skew_registers {u_egress.m_axis_cmp_*}
set bist_skew_margin 10.0
# Sign-off holds the clock at each port register within 5% of the period
# (47.1 ps) of the mean arrival at the registers; two clock buffers of
# about 30 ps at SS ahead of both branches took registers 60.2 ps past the
# mean (sign-off of the timing checks, run r46). No step stands that takes
# a register more than the limit past the mean in the flow's timer, which
# read 5.7 and 6.7 ps more than sign-off did on two trials of this stage
# (run r46), or a clock buffer's transition past the tree's limit.
set bist_skew_limit 50.0
# The clock buffers to try ahead of a node, slowest first, and the next
# smaller size of each clock buffer
set bist_skew_cells {BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set bist_skew_smaller {BUFx12 BUFx8 BUFx8 BUFx4 BUFx4 BUFx2 BUFx2 ""}
# Hold buffers, at most six to a path
set bist_hold_cell BUFx2_ASAP7_75t_R
set bist_hold_rounds 6

# The slices' chains, as release 3.0's routed top has them: buffers that go,
# and cells whose input moves to the net that another cell drives.
set bist_slice_removed {rebuffer5857 rebuffer9 rebuffer7}
set bist_slice_moved {rebuffer1 rebuffer8}

# The leaf buffer that clocks a register, by the register's timer name
proc clock_leaf {register} {
  set net [get_nets -of_objects [get_pins $register/CLK]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "no buffer clocks $register"
  }
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
}

# The instance that drives a net, or "" at a port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The leaf buffers under a clock buffer
proc clock_leaves {buffer} {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[$inst findITerm Y] ne "NULL" && [string match clkbuf* [$inst getName]]} {
        lappend loads {*}[clock_leaves $inst]
      } else {
        return [list $buffer]
      }
    }
  }
  return $loads
}

# The highest clock buffers whose leaves all clock composite registers
proc skew_branches {leaves} {
  set branches {}
  foreach leaf $leaves {
    set top $leaf
    while 1 {
      set parent [clock_driver [[$top findITerm A] getNet]]
      if {$parent eq "" || ![string match clkbuf* [$parent getName]]} {
        break
      }
      set outside 0
      foreach under [clock_leaves $parent] {
        if {[lsearch -exact $leaves $under] < 0} {
          set outside 1
        }
      }
      if {$outside} {
        break
      }
      set top $parent
    }
    if {[lsearch -exact $branches $top] < 0} {
      lappend branches $top
    }
  }
  return $branches
}

# The worst slack from bist_en to the D pins of the named registers
proc skew_worst {names} {
  set pins [get_pins -quiet [lmap name $names {string cat $name /D}]]
  set ends [find_timing_paths -from [get_ports bist_en] -to $pins -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no path from bist_en to the composite output registers is timed"
  }
  return [get_property [lindex $ends 0] slack]
}

# The clock buffers that a clock buffer drives
proc clock_children {buffer} {
  set children {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

# The composite registers under a clock buffer
proc subtree_registers {node} {
  set registers {}
  foreach leaf [clock_leaves $node] {
    if {[dict exists $::leaf_registers [$leaf getName]]} {
      lappend registers {*}[dict get $::leaf_registers [$leaf getName]]
    }
  }
  return $registers
}

# How far the latest clock at the named registers lies after the mean
# clock at the registers, at SS in func, which sign-off's port skew check
# counts from
proc port_skew {names} {
  if {![info exists ::skew_clock_pins]} {
    set ::skew_clock_pins {}
    foreach pin [get_pins -quiet */CLK] {
      set library_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if {$library_cell ne "" && [get_property $library_cell is_sequential]} {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend ::skew_clock_pins [get_full_name $pin]
        }
      }
    }
    puts "bist skew: the mean is taken over [llength $::skew_clock_pins] registers"
  }
  set total 0.0
  foreach name $::skew_clock_pins {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $::skew_clock_pins]}]
  set latest -1e30
  foreach name $names {
    set latest [expr {max($latest, [get_property [get_pins $name/CLK] arrival_max_rise])}]
  }
  return [expr {$latest - $mean}]
}

# Whether a delayed node keeps the port skew limit and its transition
proc skew_fits {node registers} {
  return [expr {[port_skew $registers] <= $::bist_skew_limit &&
    [driven_slew [get_cells [$node getName]]] <= $::tree_max_slew}]
}

# Hold is repaired on each missing path at the last input pin that no path
# from bist_en passes through, so that the delay stays off those paths: for
# a composite register, the data input of the gate that merges its data
# with the enable, and for a scan input, the pin itself.
proc hold_repair_off_bist {} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 1} {$round <= $::bist_hold_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::hold_margin]
    if {[llength $ends] == 0} {
      return $inserted
    }
    set targets [dict create]
    foreach path_end $ends {
      set target ""
      foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [llength [get_cells -quiet -of_objects $pin]] == 0} {
          continue
        }
        if {[llength [find_timing_paths -from [get_ports bist_en] -through $pin -path_delay max \
              -group_path_count 1]] == 0} {
          set target $pin
          break
        }
      }
      if {$target eq ""} {
        error "the hold path to [get_full_name [get_property $path_end endpoint]] has no pin off the paths from bist_en"
      }
      dict set targets [get_full_name $target] $target
    }
    dict for {name pin} $targets {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::bist_hold_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name bist_hold_$inserted -net_name bist_hold_net_$inserted
      incr inserted
    }
    puts [format "bist hold round %d: %d endpoints under the margin, %d delay buffers" $round [llength $ends] \
      [dict size $targets]]
  }
  error "hold misses its margin after $::bist_hold_rounds rounds"
}

proc bist_level_edits {} {
  set block [ord::get_db_block]

  # SLICE CHAINS
  # Inputs move first, then the buffers go one by one, each one's loads
  # joining the net that drives it.
  foreach {name source} $::bist_slice_moved {
    set inst [$block findInst $name]
    set feeder [$block findInst $source]
    if {$inst eq "NULL" || $feeder eq "NULL"} {
      error "$name or $source is not in the start"
    }
    set input [$inst findITerm A]
    set net [[$feeder findITerm Y] getNet]
    $input disconnect
    $input connect $net
  }
  foreach name $::bist_slice_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "$name is no buffer of the start"
    }
    remove_buffers $name
  }
  puts [format "bist slices: %d buffers removed, %d inputs moved, worst slack from bist_en now %.2f ps" \
    [llength $::bist_slice_removed] [expr {[llength $::bist_slice_moved] / 2}] [bist_worst]]
}

proc bist_level_after {} {
  # CLOCK SKEW
  set names [lmap cell [get_cells $::bist_skew_registers] {get_full_name $cell}]
  set leaves {}
  foreach name $names {
    set leaf [clock_leaf $name]
    dict lappend ::leaf_registers [$leaf getName] $name
    if {[lsearch -exact $leaves $leaf] < 0} {
      lappend leaves $leaf
    }
  }
  set branches [skew_branches $leaves]
  puts [format "bist skew: %d registers on %d leaves under %d branches: %s" [llength $names] \
    [llength $leaves] [llength $branches] [join [lmap branch $branches {$branch getName}] " "]]
  # Every clock buffer of the branches, each before those it drives
  set nodes $branches
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    lappend nodes {*}[clock_children [lindex $nodes $index]]
  }
  set delays 0
  set steps 0
  foreach node $nodes {
    set registers [subtree_registers $node]
    set pin [get_pins [timer_name [$node getName]]/A]
    lassign [$node getLocation] x y
    # One clock buffer ahead of the node, the slowest that fits
    if {[skew_worst $registers] < $::bist_skew_margin} {
      foreach cell $::bist_skew_cells {
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
          -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name bist_skew_$delays -net_name bist_skew_net_$delays
        if {[skew_fits $node $registers]} {
          incr delays
          incr steps
          break
        }
        # The new buffer drives the node, under a name that the resizer
        # numbers
        remove_buffers [[clock_driver [[$node findITerm A] getNet]] getName]
      }
    }
    # Then smaller sizes of the node
    while {[skew_worst $registers] < $::bist_skew_margin} {
      set master [[$node getMaster] getName]
      set smaller [dict get $::bist_skew_smaller [regsub {_ASAP7.*} $master ""]]
      if {$smaller eq ""} {
        break
      }
      replace_cell [get_cells [$node getName]] ${smaller}_ASAP7_75t_R
      if {![skew_fits $node $registers]} {
        replace_cell [get_cells [$node getName]] $master
        break
      }
      incr steps
    }
  }
  puts [format "bist skew: %d steps, %d clock buffers; worst slack from bist_en to the composite registers %.2f ps, their latest clock %.2f ps after the mean" \
    $steps $delays [skew_worst $names] [port_skew $names]]
  foreach leaf $leaves {
    set registers [dict get $::leaf_registers [$leaf getName]]
    puts [format "bist skew: leaf %s, %d registers, worst slack %.2f ps, latest clock %.2f ps after the mean" \
      [$leaf getName] [llength $registers] [skew_worst $registers] [port_skew $registers]]
  }
  # REPAIR AGAIN AND HOLD
  if {$delays > 0} {
    repair_timing -setup -setup_margin $::bist_repair_margin -max_passes $::bist_repair_passes
  }
  set hold_buffers [hold_repair_off_bist]
  puts [format "bist skew: %d clock buffers, %d hold buffers, worst slack from bist_en %.2f ps, to the composite registers %.2f ps" \
    $delays $hold_buffers [bist_worst] [skew_worst $names]]
}
