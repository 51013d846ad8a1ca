# The clock stage of dxb_lr: the common clock stage's script with one step of
# its own after the memory buffers (MEMORY BUFFER LOADS). The common script
# is an input of the released levels' stages, so it stays as it is.
source flow/common/setup.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MEMORY CLOCK PINS

# The tree builder would put the memories on a tree of their own and clock
# them well before the registers, which costs hold buffers on every memory
# input. Their clock pins leave the tree's net until it is built, and then
# each memory gets a buffer beside its pins, fed from the register tree.
set memory_pins {}
set memory_clock_pins {}
foreach inst [block_instances fake*] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$block findITerm [get_full_name $pin]]
      lappend memory_pins [list $inst $iterm [$iterm getNet]]
      lappend memory_clock_pins [get_full_name $pin]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
set_dont_use $dont_use_cells
source flow/$level/clock.tcl

# A leaf of the register tree is a net into register clock pins that is
# reached from the root net through buffers alone, so behind no clock gate.
proc tree_leaf {net root} {
  set block [ord::get_db_block]
  set leaf $net
  while {$net ne $root} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set leaf_input [[$driver getInst] findITerm A]
    set net [$leaf_input getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return $leaf
}

# Each memory's clock pins join the net that feeds the buffer of the nearest
# register leaf, through a buffer of their own, so that they are clocked
# about when the registers around them are.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend register_pins $iterm
}
# The buffer stands on the nearest VDD strap of the core grid that runs
# through the rows beside its memory. Placed at the pins, it would sit at
# the end of rails that stop short of the memory, which read the worst
# static drop of the block, and every clock cell has a tighter drop limit.
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
      continue
    }
    set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set over_macro 0
    foreach macro [block_instances *] {
      set macro_box [$macro getBBox]
      if {$strap_x > [$macro_box xMin] && $strap_x < [$macro_box xMax] &&
          [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
        set over_macro 1
      }
    }
    if {!$over_macro} {
      lappend straps [list $strap_x [$box yMin] [$box yMax]]
    }
  }
}

# Whether a row holds a cell of that width at that place
proc row_holds {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

foreach inst [lsort -unique [lmap entry $memory_pins {lindex $entry 0}]] {
  set pins {}
  foreach entry $memory_pins {
    lassign $entry owner iterm root
    if {$owner eq $inst} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best {}
  set best_distance Inf
  foreach iterm $register_pins {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [tree_leaf [$iterm getNet] $root] ne ""} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of the clock tree for [$inst getName]"
  }
  set leaf_driver [lindex [lmap iterm [[$best getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set feed [[[$leaf_driver getInst] findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $feed
  }
  set buffer_width [[[ord::get_db] findMaster $memory_clock_buffer] getWidth]
  set strap_distance Inf
  set fit_distance Inf
  foreach strap $straps {
    lassign $strap strap_x bottom top
    set strap_y [expr {min(max($pin_y, $bottom), $top)}]
    set distance [expr {abs($strap_x - $pin_x) + abs($strap_y - $pin_y)}]
    if {$distance < $strap_distance} {
      set strap_distance $distance
      set buffer_x [expr {$strap_x - $buffer_width / 2}]
      set buffer_y $strap_y
    }
    if {$memory_buffer_in_row && $distance < $fit_distance &&
        [row_holds [expr {$strap_x - $buffer_width / 2}] $strap_y $buffer_width]} {
      set fit_distance $distance
      set fit_x [expr {$strap_x - $buffer_width / 2}]
      set fit_y $strap_y
    }
  }
  if {$strap_distance == Inf} {
    error "no VDD strap on M5 for the clock buffer of [$inst getName]"
  }

  # Where rows end at strap pairs, the nearest strap can stand at a row's
  # end, and legalizing would leave the buffer's middle up to a micron from
  # it, which puts a wide buffer's current over 1 mV along the rail. A strap
  # up to two pitches further is taken instead if the buffer fits whole
  # beside it. Further away, the buffer's clock wire would cost more than
  # the rail.
  if {$memory_buffer_in_row && $fit_distance <= $strap_distance + round(2 * $core_strap_pitch * $units)} {
    set strap_distance $fit_distance
    set buffer_x $fit_x
    set buffer_y $fit_y
  }

  set name [string map {. _ / _} [$inst getName]]
  insert_buffer -buffer_cell $memory_clock_buffer \
    -load_pins [lmap iterm $pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] \
    -location [list [expr {double($buffer_x) / $units}] [expr {double($buffer_y) / $units}]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "clock: %s on the leaf of %s, %.1f um away, its buffer %.1f um from its pins" \
    [$inst getName] [[$best getInst] getName] [expr {double($best_distance) / $units}] \
    [expr {double($strap_distance) / $units}]]
}

# POST-TREE CONSTRAINTS

# The port budgets count from the mean clock arrival, which the constraints
# take from the built tree, so they are read again once it stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY BUFFER LOADS
# The memory buffers join nets that the tree builder sized without them: the
# net above the leaf nearest memories 0, 1, 4 and 5 takes all four of their
# buffers beside its six leaf buffers, and its BUFx8 driver left their
# inputs at 57.3 ps at SS once routed, over the release's 55 ps bar, which
# the ECO stage's step-up then mended (run r39's second pass). Here each net
# that took a memory buffer has its driver stepped up a size at a time, as
# the ECO stage's rule does, until every pin of the net meets that rule's
# bar, the tree's target plus 10 ps, at SS on placement estimates.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set fed_nets {}
foreach entry $memory_clock_pins {
  set buffer_net [[$block findITerm $entry] getNet]
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [[[$iterm getInst] findITerm A] getNet]
      if {[$net getName] ni $fed_nets} {
        lappend fed_nets [$net getName]
      }
    }
  }
}
foreach name $fed_nets {
  set net [get_nets $name]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  for {set round 1} {$round <= 8} {incr round} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $tree_max_slew + 10} {
      break
    }
    set master [get_property $driver ref_name]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
      puts "clock: $name is driven by a $master, which keeps its size"
      break
    }
    set index [lsearch -exact $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
      break
    }
    set larger [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$vt
    replace_cell $driver $larger
    estimate_parasitics -placement
    puts [format "clock: %s drives memory buffers on %s, %.1f ps at SS, from %s to %s" \
      [get_full_name $driver] $name $worst $master $larger]
  }
}
report_clock_tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_supplies
estimate_parasitics -placement
check_constrained
report_stage
write_stage clock
