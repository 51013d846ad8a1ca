# LIBRARIES

# The kit's technology and cell LEFs, and the level's block LEFs.
proc read_kit_lefs {block_lefs} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis, so they get the extraction rules' values.
proc set_kit_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The kit's Liberty files of one corner, in every threshold flavour.
proc kit_libraries {corner} {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libraries $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libraries
}

# CONSTRAINTS

# Read an SDC and stop on any object that it names but the design lacks,
# since the timer only warns and then drops the constraint.
proc read_constraints {sdc {mode ""}} {
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$options $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $text]
  if {$misses > 0} {
    error "$misses constraints in $sdc match nothing"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  puts -nonewline $text
  judge_setup_text $text
}

# Every line of the timer's setup check is either a warning that counts
# pins or one of the pins that it lists. Other steps' tagged messages may
# fall among them. Spare flops keep their clocks tied until a metal change
# uses them, so they alone may be unclocked. The timer words a count of one
# in the singular.
proc judge_setup_text {text} {
  set warnings {}
  set listed {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\] } $line]} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*?)\.$} $line -> count kind]} {
      lappend warnings $count $kind
      dict set listed $kind {}
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [llength $warnings] > 0} {
      dict lappend listed [lindex $warnings end] $pin
    } else {
      error "unparsed line in the timing setup check: $line"
    }
  }

  set incomplete 0
  foreach {count kind} $warnings {
    set pins [dict get $listed $kind]
    set spares [llength [lsearch -all -regexp $pins {(^|/)spare_[0-9]+_flop[0-9]+/CLK$}]]
    if {[regexp {^unclocked register/latch pins?$} $kind] && $spares == $count} {
      puts "constraints: $spares spare flops have their clocks tied"
      continue
    }
    puts "constraints: $count $kind"
    incr incomplete
  }
  if {$incomplete > 0} {
    error "timing setup is incomplete"
  }
  puts "constraints: every endpoint is constrained"
}

# TIMING

# The worst slack over a cell's data pins, late or early, and the pin that
# gives it.
proc worst_pin {cell side} {
  set worst 1e30
  set at ""
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
      set at $pin
    }
  }
  return [list $worst $at]
}

# MACROS

proc block_instances {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Order instances by the last number that follows word in their names,
# as in u_route_table.mem2 or u_slice3.
proc order_by_index {instances word} {
  set keyed {}
  foreach inst $instances {
    if {![regexp "${word}(\[0-9\]+)\[^0-9\]*$" [$inst getName] -> index]} {
      error "instance [$inst getName] has no index after $word"
    }
    lappend keyed [list $index $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# A macro is legal when it is fixed inside the core, overlaps no other macro,
# and each of its signal pins lies on a routing track of the pin's layer.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [block_instances *]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name: not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro $name: overlaps [$other getName]"
        incr faults
      }
    }
    incr faults [check_pins_on_tracks $inst]
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros: [llength $macros] fixed, apart and on track"
}

proc check_pins_on_tracks {inst} {
  set block [ord::get_db_block]
  set transform [$inst getTransform]
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set tracks [$block findTrackGrid $layer]
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set grid [$tracks getGridY]
        } else {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set grid [$tracks getGridX]
        }
        if {[lsearch -exact -integer $grid $centre] < 0} {
          lappend off_track "[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
  if {[llength $off_track] > 0} {
    puts "macro [$inst getName]: [llength $off_track] pins off their tracks, such as [lindex $off_track 0]"
    return 1
  }
  return 0
}

# SUPPLIES

proc check_supplies {} {
  set faults 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are unconnected"
  }
  puts "supplies: all $pins supply pins connected"
}

# INCREMENTAL CHANGES

# Each cell's master, so that a change can tell the cells it left as they
# were
proc masters_by_name {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that a change left with the master that they had (BEFORE, from
# masters_by_name) stay where they are while the rows are legalized, so
# that only new and resized cells move.
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Decap and filler masters of every threshold, largest first: each gap
# takes the largest decap that fits, in turn, and the filler cells the
# sites left over, each of its neighbours' threshold.
proc fill_masters {} {
  set masters {}
  foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# RESULTS

proc write_stage {stage} {
  set directory build/$::level/$stage
  file mkdir $directory
  write_db $directory/$::level.odb
  write_def $directory/$::level.def
}

# Extract the routed wires and time them at every corner loaded. ASAP7 has
# one set of extraction rules, so one file serves all corners.
proc extract_stage {stage} {
  set spef build/$::level/$stage/$::level.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_stage_parasitics $stage
}

proc read_stage_parasitics {stage} {
  set spef build/$::level/$stage/$::level.spef
  if {![file exists $spef]} {
    error "$spef is missing"
  }
  foreach corner $::corners {
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# Worst slack and total negative slack, late and early, at each corner.
proc report_corners {} {
  foreach scene [sta::scenes] corner $::corners {
    foreach {check side} {setup max hold min} {
      puts [format "%s %s: worst slack %.2f tns %.2f" $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

proc report_stage {} {
  report_design_area
  report_corners
}

# CLOCK TREE

# The clock-path transition limit of each clock as the timer holds it, from
# the constraints that it has read. The timer has no query for the limit, so
# it is read back from the constraints that the timer writes out.
proc clock_path_limits {} {
  set stream [file tempfile written .sdc]
  close $stream
  write_sdc $written
  set stream [open $written]
  set lines [split [read $stream] \n]
  close $stream
  file delete $written

  set limits {}
  foreach line $lines {
    if {![string match "set_max_transition *" $line] || [string first " -clock_path " $line] < 0} {
      continue
    }
    if {![regexp {^set_max_transition\s+(.*)\s+([0-9.eE+-]+)\s+\[get_clocks\s+(.*)\]\s*$} $line -> options value clocks]} {
      error "unreadable clock-path limit: $line"
    }
    set edges {rise fall}
    if {"-rise" in $options} {
      set edges rise
    } elseif {"-fall" in $options} {
      set edges fall
    }
    foreach clock [string map {\{ "" \} ""} $clocks] {
      foreach edge $edges {
        dict set limits $clock $edge $value
      }
    }
  }

  # A clock is held to the lower of its two edges' limits.
  set result {}
  dict for {clock edges} $limits {
    if {[dict size $edges] != 2} {
      error "clock $clock has a clock-path limit on one edge only"
    }
    dict set result $clock [tcl::mathfunc::min {*}[dict values $edges]]
  }
  return $result
}

# Latency and skew per corner, and the slowest edge at any pin of the clock
# network over all corners loaded, against the constraints' clock-path limit.
proc report_clock_tree {} {
  foreach corner $::corners {
    puts "corner $corner"
    report_clock_latency -corner $corner
  }
  set limits [clock_path_limits]
  if {[dict size $limits] == 0} {
    error "the constraints set no clock-path transition limit"
  }
  set limit [tcl::mathfunc::min {*}[dict values $limits]]

  set worst 0.0
  set slowest ""
  set over 0
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set slowest [get_full_name $pin]
    }
  }
  puts [format "clock slew: worst %.1f at %s, %d of %d pins over %g" $worst $slowest $over $count $limit]
}

# SCAN

# Put flops in bands of rows and walk the bands in turn, alternating the
# direction within each band.
proc serpentine {flops band upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set walk {}
  set forward 1
  foreach key $order {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend walk {*}$row
    set forward [expr {!$forward}]
  }
  return $walk
}

# Trace a net back through buffers to the cell that drives it. Returns that
# driver's output pin (NULL for a port or no driver), the pin that it feeds on
# the way, and the net at that pin.
proc trace_driver {net load} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      return [list $driver $load $net]
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
}
