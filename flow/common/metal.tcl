source flow/common/setup.tcl
source flow/common/patch_procs.tcl
source flow/$level/$::env(STAGE).tcl
set stage $::env(STAGE)
file mkdir $results/$stage
set block [ord::get_db_block]

# RELEASED LAYOUT
# Every cell, fill and decap included, with its master, place and
# orientation, so that the base layers can be compared after the edits.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set released [cell_places]
global_route -start_incremental

# PATCH LIST
proc find_cell {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string trimleft $name \\] [regsub -all {([\[\]])} [string trimleft $name \\] {\\\1}]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "the released layout has no cell $name"
}

# The list is read through the project's one reader, which stops on a pin
# moved twice or a move onto the same net. METAL_PATCH_LIST puts a bad list
# in its place.
if {[info exists ::env(METAL_PATCH_LIST)]} {
  set metal_patch_list $::env(METAL_PATCH_LIST)
}
set moves $results/$stage/moves.txt
exec $::env(PYTHON) scripts/own/patch_list.py $metal_patch_list --moves $moves
set stream [open $moves]
set edits 0
set used [dict create]
foreach line [split [string trimright [read $stream] \n] \n] {
  lassign $line name pin before after
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }

  # The list states each pin's released net, and a pin on another net stops
  # the stage, since the list was then written against another layout.
  set net [$iterm getNet]
  set found [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$found ne $before} {
    error "$name $pin is on $found, where the patch list expects $before"
  }
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
  }
  if {$after ne "-"} {
    set net [$block findNet $after]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $after]
    }
    $iterm connect [touch $net]
  }
  if {[string match spare_* $name]} {
    dict set used $name 1
  }
  incr edits
}
close $stream
puts "metal: $edits pins moved, [dict size $used] spare cells used, [dict size $::touched_nets] nets touched"

# Every net left must have one driver and a load. A cluster's tie net may
# be left without loads once the patch has taken all its spares.
foreach name [dict keys $::touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  set loads [expr {$loads + [llength [$net getBTerms]]}]
  if {$drivers + $loads == 0} {
    odb::dbNet_destroy $net
    dict unset ::touched_nets $name
  } elseif {$drivers != 1 || ($loads == 0 && ![regexp {^spare_[0-9]+_(low|high)$} $name])} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# GLOBAL ROUTE
release_touched_wires
global_route -end_incremental
global_connect

# BASE LAYERS
# No cell may be added, removed, moved, turned or resized.
set patched [cell_places]
foreach name [dict keys $released] {
  if {![dict exists $patched $name]} {
    error "cell $name is gone"
  }
  if {[dict get $patched $name] ne [dict get $released $name]} {
    error "cell $name changed from [dict get $released $name] to [dict get $patched $name]"
  }
}
if {[dict size $patched] != [dict size $released]} {
  error "[expr {[dict size $patched] - [dict size $released]}] cells were added"
}
puts "metal: [dict size $patched] cells, every one of them unchanged"
set channel [open $results/$stage/touched.txt w]
puts $channel [join [lsort [dict keys $::touched_nets]] \n]
close $channel

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage
foreach pin $metal_report_pins {
  report_checks -through [get_pins $pin] -path_delay max -format full_clock_expanded -digits 1
  report_checks -through [get_pins $pin] -path_delay min -format full_clock_expanded -digits 1
}
write_stage $stage
