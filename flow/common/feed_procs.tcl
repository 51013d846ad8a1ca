# Procedures of the stages that draw supply metal from a plan of rows
# (scripts/eco/rail_feeds.py): the feed stage and the feed fill.

# The worst setup and hold slack of every scene, by scene name
proc scene_slacks {} {
  set slacks [dict create]
  foreach scene [sta::scenes] {
    dict set slacks [$scene name] [list [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}

# Draws a plan's rows (feed net kind name layer x1 y1 x2 y2, in database
# units) as special wires, one of each feed's net for each feed, and returns
# the number of feeds. With layers given, a via or a wire on another layer
# is refused.
proc draw_plan {path {layers {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wires [dict create]
  set stream [open $path]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] feed net_name kind name layer x1 y1 x2 y2
    if {[llength $layers] && ($kind ne "wire" || $layer ni $layers)} {
      error "feed $feed: only wires on $layers are drawn here, not $kind $layer"
    }
    if {![dict exists $wires $feed]} {
      dict set wires $feed [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    set wire [dict get $wires $feed]
    if {$kind eq "via"} {
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        set via [$tech findVia $name]
      }
      if {$via eq "NULL"} {
        error "the via $name is not defined"
      }
      odb::dbSBox_create $wire $via $x1 $y1 STRIPE
    } else {
      odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    }
  }
  close $stream
  return [dict size $wires]
}

# Writes a stage that drew supply metal: its netlist, database and DEF, and
# its own extraction, on which every scene is timed again. The new shapes
# couple to the signal wires near them, so a scene may lose no more than a
# picosecond of setup or hold against the start's slacks (scene_slacks);
# label names the stage in each scene's line, what the shapes in the
# refusal.
proc write_drawn_stage {stage start label what} {
  check_supplies
  write_verilog $::results/$stage/$::level.v
  write_stage $stage
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$stage/$::level.spef
  read_spef -name extracted $::results/$stage/$::level.spef
  report_scene_stage
  foreach scene [sta::scenes] {
    lassign [dict get $start [$scene name]] setup hold
    set now_setup [sta::worst_slack_scene $scene max]
    set now_hold [sta::worst_slack_scene $scene min]
    puts [format "$label timing %s: setup %.2f ps (start %.2f), hold %.2f ps (start %.2f)" [$scene name] \
      [expr {$now_setup * 1e12}] [expr {$setup * 1e12}] [expr {$now_hold * 1e12}] [expr {$hold * 1e12}]]
    if {$now_setup < $setup - 1e-12 || $now_hold < $hold - 1e-12} {
      error "the $what cost [$scene name] more than a picosecond"
    }
  }
}
