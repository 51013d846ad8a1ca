source flow/common/setup.tcl
source flow/common/vt_procs.tcl
set stage $::env(STAGE)
file mkdir $results/$stage
set block [ord::get_db_block]

# MASTERS
exec $::env(PYTHON) scripts/eco/vt_masters.py --corner SS --output $results/$stage/masters.tsv
read_masters $results/$stage/masters.tsv
set cell_of [dict create]
foreach cell [get_cells *] {
  dict set cell_of [get_full_name $cell] $cell
}
set sequential [sequential_masters]

# LEVEL FIXES
set fixes [level_fixes]
if {[dict size $fixes] > 0} {
  write_fixes $results/$stage/fixes.tsv $fixes
}

# START
# The start's cells and worst figures are kept for the final stage, which
# checks that only masters changed, and only their threshold.
set start_masters [cell_masters]
set baseline [design_figures]
write_start $results/$stage
puts [format "vt start: setup %.2f ps, hold %.2f ps, leakage %.1f nW" {*}[dict values $baseline] [leakage_of $start_masters]]
if {[electrical_violators] ne ""} {
  error "the start breaks an electrical limit"
}

# CANDIDATES
# Clock network cells, spares, ties, decap, fill, taps and macros keep their
# masters. A cell whose output is a clock is part of the network.
set candidates {}
set kept 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![dict exists $::masters $master] || [string match spare_* $name] || [dict exists $fixes $name]
      || [regexp {^(TIE|DECAP|FILL|TAP|ICG)} $master] || [drives_clock $cell]} {
    incr kept
    continue
  }
  if {[dict get $::masters $master flavour] ne "R"} {
    dict set candidates $name $cell
  }
}
puts "vt candidates: [dict size $candidates] cells, $kept others kept as they are"

set wide_margins [wide_margin_cells $design]

# Slice cells between a port and its first or last register are judged
# again in the flat design under the top, so their names are kept.
if {$design in $flat_judged_designs} {
  set port_cone [port_cone_cells]
  puts "vt port cone: [dict size $port_cone] cells"
}

# SWAPS
# First every candidate one step up, SLVT to LVT and LVT to RVT, then the
# cells that reached LVT on to RVT. Each pass takes the largest leakage saved
# per ps of nominal delay added first.
set undone [dict create]
set accepted [dict create]
foreach pass {1 2} {
  set moves {}
  dict for {name cell} $candidates {
    set master [get_property $cell ref_name]
    set flavour [dict get $::masters $master flavour]
    if {$pass == 1 || ($flavour eq "L" && [dict get $::masters [dict get $start_masters $name] flavour] eq "SL"
        && ![dict exists $undone $name])} {
      set target [next_flavour $master]
      if {$target ne ""} {
        lappend moves [list [swap_score $master $target] $name $target]
      }
    }
  }
  set moves [lsort -real -decreasing -index 0 [lsort -index 1 $moves]]
  puts "vt pass $pass: [llength $moves] moves"
  for {set first 0} {$first < [llength $moves]} {incr first $batch_size} {
    set batch [dict create]
    foreach move [lrange $moves $first [expr {$first + $batch_size - 1}]] {
      lassign $move score name target
      set cell [dict get $candidates $name]
      dict set batch $name [get_property $cell ref_name]
      replace_cell $cell $target
    }
    settle_batch $batch
  }
}

# RESULT
puts "vt batches: settled in $batch_rounds rounds"
report_swaps $start_masters $baseline
report_scene_stage
write_stage $stage
write_verilog $results/$stage/$level.v
if {$design in $flat_judged_designs} {
  set stream [open $results/$stage/port_cells.txt w]
  foreach name [lsort [dict keys $port_cone]] {
    if {[get_property [dict get $port_cone $name] ref_name] ne [dict get $start_masters $name]} {
      puts $stream $name
    }
  }
  close $stream
}
