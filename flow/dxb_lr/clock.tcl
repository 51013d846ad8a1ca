source flow/dxb/clock.tcl

# MEMORIES FAR FROM THE REGISTER LEAVES
# The clock stage hangs each memory's buffer, beside the memory, on the net
# one level above the register leaf nearest the memory's clock pins. Delay
# memories 4 and 5 stand east of every register leaf: the nearest, above
# memories 0 and 1, lies 50.6 and 60.7 um from their clock pins, and moving
# the composite output registers into the egress strip does not change that,
# since their pins stand at the strip's south end and the memories' clock
# pins at its north end. Hung there, the memory buffers carried that net 50
# um further and read 74.0 ps at SS at their inputs (run r39's first pass),
# which the ECO stage then stepped the net's driver up for.
#
# Tree rule: a memory whose nearest register leaf lies further than
# memory_leaf_reach from its clock pins gets its buffer midway between that
# leaf's driver and its pins instead, on the same net, so at the same level,
# and the wire is split in two halves. Beside the leaf's driver, the buffer
# alone drove the 60 um to memory 5's pin, which read 124.8 ps at SS. Such memories leave the stage's
# list of memory pins (memory_pins, which the stage keeps for the memories
# whose clock pins it took off the net), and the stage places the others.
set memory_leaf_reach 20.0

proc lr_leaf_driver {net root} {
  set first ""
  while {$net ne $root} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    if {$first eq ""} {
      set first [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return $first
}

set lr_block [ord::get_db_block]
set lr_units [$lr_block getDbUnitsPerMicron]
set lr_register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [$lr_block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend lr_register_pins $iterm
  }
}
set lr_near {}
foreach memory [lsort -unique [lmap entry $memory_pins {lindex $entry 0}]] {
  set pins {}
  foreach entry $memory_pins {
    lassign $entry owner iterm root
    if {$owner eq $memory} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best_driver ""
  set best_distance Inf
  foreach iterm $lr_register_pins {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set driver [lr_leaf_driver [$iterm getNet] $root]
      if {$driver ne ""} {
        set best_driver $driver
        set best_distance $distance
      }
    }
  }
  if {$best_driver eq "" || $best_distance <= $memory_leaf_reach * $lr_units} {
    continue
  }
  set feed [[$best_driver findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $feed
  }
  set box [$best_driver getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 + $pin_x) / 2.0 / $lr_units}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 + $pin_y) / 2.0 / $lr_units}]
  set name [string map {. _ / _} [$memory getName]]
  insert_buffer -buffer_cell $memory_clock_buffer \
    -load_pins [lmap iterm $pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] \
    -location [list $x $y] -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "clock: %s is %.1f um from its nearest register leaf, so its buffer stands midway to that leaf's driver %s, at %.1f %.1f um" \
    [$memory getName] [expr {double($best_distance) / $lr_units}] [$best_driver getName] $x $y]
  lappend lr_near $memory
}
set memory_pins [lmap entry $memory_pins {expr {[lindex $entry 0] in $lr_near ? [continue] : $entry}}]
