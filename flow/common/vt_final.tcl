source flow/common/setup.tcl
source flow/common/vt_procs.tcl
set stage $::env(STAGE)
file mkdir $results/$stage
set block [ord::get_db_block]
set swapped_in $results/$::env(FROM_STAGE)

# START
read_masters $swapped_in/masters.tsv

# A test's bad input edits the start here, before the checks.
if {[info exists ::env(VT_FINAL_EDIT)]} {
  source $::env(VT_FINAL_EDIT)
}

set start_masters [read_start $swapped_in]
set undone [dict create]
set cell_of [dict create]
foreach cell [get_cells *] {
  dict set cell_of [get_full_name $cell] $cell
}

# FLAT JUDGMENT
# A slice cell between a port and its first or last register keeps its swap
# only where the flat design under the top gives its worst path the setup
# margin in every mode. Each such cell that vt_swap listed must have a
# judgment in every file given, and a level judged so must be given one.
set port_cells {}
if {$design in $flat_judged_designs} {
  set stream [open $swapped_in/port_cells.txt]
  set port_cells [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
}
set judgments [expr {[info exists ::env(FLAT_JUDGMENT)] ? $::env(FLAT_JUDGMENT) : {}}]
if {[llength $port_cells] > 0 && [llength $judgments] == 0} {
  error "[llength $port_cells] swapped port cells of $design have no flat judgment"
}
foreach judgment $judgments {
  set stream [open $judgment]
  gets $stream
  set judged [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name slack
    if {![string is double -strict $slack]} {
      error "$judgment: the slack of $name is not a number"
    }
    dict set judged $name 1
    if {$slack < $setup_margin && ![dict exists $undone $name]} {
      replace_cell [dict get $cell_of $name] [dict get $start_masters $name]
      dict set undone $name "flat setup"
    }
  }
  close $stream
  foreach name $port_cells {
    if {![dict exists $judged $name]} {
      error "$judgment has no judgment of port cell $name"
    }
  }
}

# A level's port cells are guarded by the port margin or by the flat
# judgment, and never by neither.
if {$design ni $port_margin_designs && $design ni $flat_judged_designs} {
  error "the port cells of $design have neither the port margin nor a flat judgment"
}

# CHECKS
# Every swap that stands is timed once more in every mode and corner.
set sequential [sequential_masters]
set wide_margins [wide_margin_cells $design]
set swapped [dict create]
dict for {name master} [cell_masters] {
  if {$master ne [dict get $start_masters $name]} {
    dict set swapped $name [dict get $cell_of $name]
  }
}
set failing [failing_cells $swapped]
dict for {name failure} $failing {
  puts "vt check: $name misses its [lindex $failure 0] margin at [lindex $failure 3] ps"
}
set reason [design_failure]
if {[dict size $failing] > 0 || $reason ne ""} {
  error "the swaps break the rule ([dict size $failing] cells) $reason"
}
puts "vt check: [dict size $swapped] swapped cells keep every margin"

# RESULT
report_swaps $start_masters $baseline
report_scene_stage
check_placement -verbose
check_supplies
write_verilog $results/$stage/$level.v
write_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage/$level.spef
