# RULE
# Margins in ps. A cell that lies on a path from or to a memory pin takes
# the memory margin on its worst path, since the memories' views are
# typical only. So does a top cell between a port and its first register or
# slice pin, since the flow's timer and sign-off count port budgets from
# different reference registers. Transition is held to a share of each
# driver's limit.
set setup_margin 25.0
set memory_margin 50.0
set port_margin 50.0
set hold_margin 9.0
# Every kit memory that the project uses: fakeram_*, fakeregfile_* and
# fakeram7_*.
set memory_masters {^fake(ram|regfile)7?_\d+x\d+$}
set slew_share 0.9
set batch_size 100

# The top's cells between a port and its first register or slice pin take
# the port margin; the slice's are judged in the flat design under the top
# instead, and vt_final fails where that judgment is missing. Both follow
# the module that a level lays out, whatever the level's name: both grades'
# top and the long-reach top take the port margin.
set port_margin_designs {dxb dxb_lr}
set flat_judged_designs {dxb_slice}

# MASTERS

# Each swappable master's flavour, leakage at SS (nW), nominal delay (ps)
# and transition limit (ps), from the table that vt_masters.py writes.
proc read_masters {path} {
  set ::masters [dict create]
  set stream [open $path]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] master base flavour leakage delay limit
    dict set ::masters $master [dict create base $base flavour $flavour leakage $leakage delay $delay limit $limit]
  }
  close $stream
  if {[dict size $::masters] == 0} {
    error "$path lists no master"
  }
}

# One step down, RVT to LVT and LVT to SLVT, where the library has it.
proc lower_flavour {master} {
  set base [dict get $::masters $master base]
  switch [dict get $::masters $master flavour] {
    R {set target ${base}L}
    L {set target ${base}SL}
    default {return ""}
  }
  return [expr {[dict exists $::masters $target] ? $target : ""}]
}

proc next_flavour {master} {
  set base [dict get $::masters $master base]
  switch [dict get $::masters $master flavour] {
    SL {return ${base}L}
    L {return ${base}R}
  }
  return ""
}

# Leakage saved per ps of nominal delay added.
proc swap_score {master target} {
  set saved [expr {[dict get $::masters $master leakage] - [dict get $::masters $target leakage]}]
  set added [expr {[dict get $::masters $target delay] - [dict get $::masters $master delay]}]
  return [expr {$saved / max($added, 0.5)}]
}

proc cell_masters {} {
  set found [dict create]
  foreach cell [get_cells *] {
    dict set found [get_full_name $cell] [get_property $cell ref_name]
  }
  return $found
}

proc leakage_of {cell_masters} {
  set total 0.0
  dict for {name master} $cell_masters {
    if {[dict exists $::masters $master]} {
      set total [expr {$total + [dict get $::masters $master leakage]}]
    }
  }
  return $total
}

# START
proc write_start {directory} {
  set stream [open $directory/start.tsv w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus]] \t]
  }
  close $stream
  set stream [open $directory/baseline.tsv w]
  puts $stream [join [dict values $::baseline] \t]
  close $stream
}

# The start's master of each cell. Every cell must still stand where it
# stood, and a master may differ only in its threshold flavour.
proc read_start {directory} {
  set block [ord::get_db_block]
  set masters [dict create]
  set stream [open $directory/start.tsv]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cell $name is gone"
    }
    lassign [$inst getLocation] now_x now_y
    if {[list $now_x $now_y [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
      error "cell $name has moved"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master && !([dict exists $::masters $now] && [dict exists $::masters $master]
        && [dict get $::masters $now base] eq [dict get $::masters $master base])} {
      error "cell $name changed from $master to $now"
    }
    dict set masters [timer_name $name] $master
  }
  close $stream
  if {[dict size $masters] != [llength [$block getInsts]]} {
    error "[expr {[llength [$block getInsts]] - [dict size $masters]}] cells were added"
  }
  set stream [open $directory/baseline.tsv]
  lassign [split [gets $stream] \t] setup hold
  close $stream
  set ::baseline [dict create setup $setup hold $hold]
  return $masters
}

# TIMING

proc design_figures {} {
  return [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
}

proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [string trim [sta::redirect_string_end]]
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# The highest transition on any net that the cell drives.
proc driven_slew {cell} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# NAMES
# The database escapes the brackets of a flat instance name, and the timer
# does not.
proc timer_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

# CONES
# Walked over the database's nets from cell to cell, through combinational
# cells only, so that each cone ends at the registers and macros that bound
# it and never enters the clock network.
proc sequential_masters {} {
  set found [dict create]
  foreach library_cell [get_lib_cells */*] {
    dict set found [get_property $library_cell name] [get_property $library_cell is_sequential]
  }
  return $found
}

proc stops_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ![dict exists $::sequential [$master getName]]
    || [dict get $::sequential [$master getName]]}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return ""
  }
  return $net
}

# Forward from the given nets' loads, or back from their drivers.
proc walk_cone {nets direction} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ($direction eq "back")} {
        continue
      }
      set inst [$iterm getInst]
      set name [timer_name [$inst getName]]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $::cell_of $name]} {
        dict set found $name [dict get $::cell_of $name]
      } elseif {![[$inst getMaster] isBlock]} {
        error "the timer has no cell $name"
      }
      if {[stops_cone $inst]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] == ($direction eq "back")} {
          continue
        }
        set next_net [signal_net $next]
        if {$next_net ne ""} {
          lappend nets $next_net
        }
      }
    }
  }
  return $found
}

# Cells on paths from or to the given macros' data pins.
proc cone_cells {macros} {
  set inputs {}
  set outputs {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [signal_net $iterm]
      if {$net eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
  }
  return [dict merge [walk_cone $inputs back] [walk_cone $outputs forward]]
}

# Cells from an input port to its first registers and from the last
# registers to an output port, the registers included.
proc port_cone_cells {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  return [dict merge [walk_cone $inputs forward] [walk_cone $outputs back]]
}

# The cells that take a wider margin than the setup margin, with the
# margin and its reason. A slice's port cells are judged in the flat design
# instead.
proc wide_margin_cells {design} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::memory_masters [[$inst getMaster] getName]]} {
      lappend memories $inst
    }
  }
  set wide [dict create]
  if {$design in $::port_margin_designs} {
    foreach name [dict keys [port_cone_cells]] {
      dict set wide $name [list $::port_margin "port setup"]
    }
  }
  set memory_cone [cone_cells $memories]
  foreach name [dict keys $memory_cone] {
    dict set wide $name [list $::memory_margin "memory setup"]
  }
  puts "vt margins: [dict size $memory_cone] cells on paths from or to [llength $memories] memories,\
    [dict size $wide] cells with a wider margin in all"
  return $wide
}

# BATCHES

# Each swapped cell that misses a margin, with the reason and the failing
# pin and side.
proc failing_cells {cells} {
  set failing [dict create]
  dict for {name cell} $cells {
    lassign [expr {[dict exists $::wide_margins $name] ? [dict get $::wide_margins $name]
      : [list $::setup_margin setup]}] margin reason
    lassign [worst_pin $cell max] slack pin
    if {$slack < $margin} {
      dict set failing $name [list $reason $pin max $slack]
      continue
    }
    lassign [worst_pin $cell min] slack pin
    if {$slack < $::hold_margin} {
      dict set failing $name [list hold $pin min $slack]
      continue
    }
    set slew [driven_slew $cell]
    if {$slew > $::slew_share * [dict get $::masters [get_property $cell ref_name] limit]} {
      dict set failing $name [list transition "" max $slew]
    }
  }
  return $failing
}

# The design's worst figures may not fall below the margins, or below the
# start where it was lower, and no electrical limit may be broken.
proc design_failure {} {
  set figures [design_figures]
  if {[dict get $figures setup] < min([dict get $::baseline setup], $::setup_margin)} {
    return "design setup"
  } elseif {[dict get $figures hold] < min([dict get $::baseline hold], $::hold_margin)} {
    return "design hold"
  } elseif {[electrical_violators] ne ""} {
    return electrical
  }
  return ""
}

# Time the batch, then the cells swapped before it, and undo swaps of the
# batch until every swapped cell keeps its margins and the design its
# figures. A swapped cell that fails undoes the batch's cells on its worst
# path, or the whole batch if none of them lies there.
proc settle_batch {batch} {
  upvar accepted accepted undone undone
  set round 0
  while {[dict size $batch] > 0} {
    incr round
    set reverts [dict create]
    set failing [failing_cells [batch_cells $batch]]
    if {[dict size $failing] == 0} {
      set failing [failing_cells $accepted]
    }
    dict for {name failure} $failing {
      lassign $failure reason pin side
      if {$pin eq ""} {
        dict set reverts $name $reason
      } else {
        set reverts [dict merge $reverts [path_reverts $batch $name $pin $side $reason]]
      }
    }
    if {[dict size $reverts] == 0} {
      set reason [design_failure]
      if {$reason eq ""} {
        break
      }
      set reverts [whole_batch $batch $reason]
    }
    dict for {name reason} $reverts {
      if {[dict exists $batch $name]} {
        replace_cell [dict get $::candidates $name] [dict get $batch $name]
        dict unset batch $name
        dict set undone $name $reason
      }
    }
  }
  set ::batch_rounds [expr {$::batch_rounds + $round}]
  foreach name [dict keys $batch] {
    dict set accepted $name [dict get $::candidates $name]
  }
}
set batch_rounds 0

proc batch_cells {batch} {
  set found [dict create]
  foreach name [dict keys $batch] {
    dict set found $name [dict get $::candidates $name]
  }
  return $found
}

proc whole_batch {batch reason} {
  set found [dict create]
  foreach name [dict keys $batch] {
    dict set found $name $reason
  }
  return $found
}

# The batch's cells on the worst path through a failing pin. A failing cell
# of the batch is always among them.
proc path_reverts {batch name pin side reason} {
  set found [dict create]
  if {[dict exists $batch $name]} {
    dict set found $name $reason
  }
  foreach path_end [find_timing_paths -through $pin -path_delay $side] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set on [get_full_name $cell]
      if {[dict exists $batch $on]} {
        dict set found $on "$reason path"
      }
    }
  }
  if {[dict size $found] == 0} {
    return [whole_batch $batch "$reason elsewhere"]
  }
  return $found
}

# REPORT

# Area, and the worst and total negative slack at each corner over every
# mode, in the lines that the other stages give.
proc report_scene_stage {} {
  report_design_area
  foreach corner $::corners {
    foreach {check side} {setup max hold min} {
      set worst 1e30
      set total 0.0
      foreach scene [sta::scenes] {
        if {[string match *_$corner [$scene name]]} {
          set worst [expr {min($worst, [sta::worst_slack_scene $scene $side] * 1e12)}]
          set total [expr {min($total, [sta::total_negative_slack_scene_cmd $scene $side] * 1e12)}]
        }
      }
      puts [format "%s %s: worst slack %.2f tns %.2f" $corner $check $worst $total]
    }
  }
}

proc report_swaps {start_masters baseline} {
  set changes [dict create]
  set count 0
  dict for {name master} [cell_masters] {
    set before [dict get $start_masters $name]
    if {$before ne $master} {
      dict incr changes "[dict get $::masters $before flavour] to [dict get $::masters $master flavour]"
      incr count
    }
  }
  dict for {change number} $changes {
    puts "vt swaps: $number $change"
  }
  set reasons [dict create]
  dict for {name reason} $::undone {
    dict incr reasons $reason
  }
  dict for {reason number} $reasons {
    puts "vt undone: $number for $reason"
  }
  set figures [design_figures]
  puts [format "vt result: %d cells swapped; setup %.2f ps (start %.2f), hold %.2f ps (start %.2f)" \
    $count [dict get $figures setup] [dict get $baseline setup] \
    [dict get $figures hold] [dict get $baseline hold]]
  set before [leakage_of $start_masters]
  set after [leakage_of [cell_masters]]
  puts [format "vt leakage at SS: %.1f nW before, %.1f nW after, %.1f%% less" $before $after \
    [expr {100.0 * ($before - $after) / $before}]]
}

# LEVEL FIXES
# A level's settings may name cells that take a lower threshold before the
# swaps start, each as a fix of its own: the buffers between the named
# output ports and their last registers go to SLVT (vt_fast_output_ports),
# and the driver of each clock net that reaches a pin over the transition
# target in some scene steps down until it is under it or at SLVT
# (vt_clock_slew_target, ps). The fixed cells keep their masters through
# the swaps. Returns {name {from to reason}}.
proc level_fixes {} {
  set fixes [dict create]
  if {[info exists ::vt_fast_output_ports]} {
    set nets {}
    foreach port [get_ports $::vt_fast_output_ports] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "output port [get_full_name $port] has no net"
      }
      lappend nets [$bterm getNet]
    }
    if {[llength $nets] == 0} {
      error "vt_fast_output_ports names no port"
    }
    dict for {name cell} [walk_cone $nets back] {
      set master [get_property $cell ref_name]
      if {[dict get $::sequential $master] || ![dict exists $::masters $master]} {
        continue
      }
      set target $master
      while {[lower_flavour $target] ne ""} {
        set target [lower_flavour $target]
      }
      if {$target ne $master} {
        replace_cell $cell $target
        dict set fixes $name [list $master $target "output port path"]
      }
    }
  }
  if {[info exists ::vt_clock_slew_target]} {
    foreach cell [get_cells *] {
      if {![drives_clock $cell] || ![dict exists $::masters [get_property $cell ref_name]]} {
        continue
      }
      set master [get_property $cell ref_name]
      set slew [driven_slew $cell]
      while {$slew > $::vt_clock_slew_target && [lower_flavour [get_property $cell ref_name]] ne ""} {
        replace_cell $cell [lower_flavour [get_property $cell ref_name]]
        set before $slew
        set slew [driven_slew $cell]
        puts [format "vt fix: %s %s, clock transition %.1f to %.1f ps" [get_full_name $cell] \
          [get_property $cell ref_name] $before $slew]
      }
      if {[get_property $cell ref_name] ne $master} {
        dict set fixes [get_full_name $cell] [list $master [get_property $cell ref_name] \
          [format "clock transition %.1f ps" $slew]]
      }
    }
  }
  return $fixes
}

proc write_fixes {path fixes} {
  set stream [open $path w]
  puts $stream "cell\tfrom\tto\treason"
  dict for {name fix} $fixes {
    puts $stream [join [list $name {*}$fix] \t]
  }
  close $stream
  puts "vt fixes: [dict size $fixes] cells before the swaps"
}
