# BIST ENABLE ECO
# A released level whose threshold swaps were judged with bist_en held
# constant in every mode took the cells between bist_en and its registers
# and slice pins up to RVT, since no path from the pin was timed; a slice's
# own flow never timed the pin at all. This stage times every mode at every
# corner with the mode constraints as they are now, where bist mode gives
# bist_en its budget.
# 1. Each cell on a path from bist_en that misses the margin steps one
#    threshold down (RVT to LVT, LVT to SLVT), round by round, until every
#    such path keeps the margin or no cell on a missing path can step down.
#    Only masters change, between flavours that share outline, pins and
#    metal, so no cell moves and no wire changes.
# 2. Where the level takes it (below) and paths still miss the margin,
#    timing repair sizes and buffers them. Decap and fill come out, new and
#    resized cells are legalized with the others held, decap and fill go
#    back as the spare stage placed them, and the changed nets are routed.
# Every scene then keeps its hold and its electrical limits.
source flow/common/setup.tcl
source flow/common/vt_procs.tcl
set stage $::env(STAGE)
file mkdir $results/$stage
set block [ord::get_db_block]

# Margin in ps on every path from bist_en, at every scene. The stage's timer
# and sign-off count the port budgets from different reference registers,
# so the paths keep the port margin of the threshold stages.
set bist_margin $port_margin
set rounds 8

# Step 2 by level. On dxb, dxb_slice_g2 and dxb_g2 the threshold steps alone
# bring every path from bist_en within the margin (run r45). On dxb_lr paths
# still miss it once every cell on them is at SLVT, so repair takes every
# path under its own margin in any scene. That margin stays under the
# threshold stages' setup margin, so that it takes the paths from bist_en
# and few others.
set bist_repair [expr {$level eq "dxb_lr"}]
set bist_repair_margin 20
set bist_repair_passes 200
# A level's own edits (flow/LEVEL/bist.tcl, which says what they are) come
# ahead of timing repair and after it.
set bist_level_script flow/$level/bist.tcl
if {[file exists $bist_level_script]} {
  source $bist_level_script
}

# MASTERS
exec $::env(PYTHON) scripts/eco/vt_masters.py --corner SS --output $results/$stage/masters.tsv
read_masters $results/$stage/masters.tsv
set sequential [sequential_masters]

# START
set start_masters [cell_masters]
set baseline [design_figures]
write_start $results/$stage
report_scene_stage
if {[electrical_violators] ne ""} {
  error "the start breaks an electrical limit"
}

# The paths from bist_en that miss the margin, each endpoint's worst
proc bist_paths {margin} {
  return [find_timing_paths -from [get_ports bist_en] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
}

proc bist_worst {} {
  set ends [find_timing_paths -from [get_ports bist_en] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no path from bist_en is timed"
  }
  return [get_property [lindex $ends 0] slack]
}

# A cell may step down if it is a swappable logic cell outside the clock
# network, the spares, the ties, decap, fill, taps and the registers.
proc steppable {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![dict exists $::masters $master] || [string match spare_* $name]
      || [regexp {^(TIE|DECAP|FILL|TAP|ICG)} $master] || [dict get $::sequential $master]
      || [drives_clock $cell]} {
    return 0
  }
  return [expr {[lower_flavour $master] ne ""}]
}

puts [format "bist start: worst slack from bist_en %.2f ps, %d endpoints under the %.1f ps margin" \
  [bist_worst] [llength [bist_paths $bist_margin]] $bist_margin]

# ROUNDS
set stepped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [bist_paths $bist_margin]
  if {[llength $ends] == 0} {
    break
  }
  set moves [dict create]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [dict exists $moves [get_full_name $cell]] || ![steppable $cell]} {
        continue
      }
      dict set moves [get_full_name $cell] $cell
    }
  }
  if {[dict size $moves] == 0} {
    break
  }
  dict for {name cell} $moves {
    set master [get_property $cell ref_name]
    if {![dict exists $stepped $name]} {
      dict set stepped $name $master
    }
    replace_cell $cell [lower_flavour $master]
  }
  puts [format "bist round %d: %d endpoints under the margin, %d cells stepped down, worst now %.2f ps" \
    $round [llength $ends] [dict size $moves] [bist_worst]]
}

# REPAIR
set repaired 0
if {$bist_repair && [llength [bist_paths $bist_repair_margin]] > 0} {
  set repaired 1
  set_dont_use $dont_use_cells
  set before [masters_by_name]
  remove_fillers
  global_route -start_incremental
  if {[llength [info procs bist_level_edits]] > 0} {
    bist_level_edits
  }
  repair_timing -setup -setup_margin $bist_repair_margin -max_passes $bist_repair_passes
  if {[llength [info procs bist_level_after]] > 0} {
    bist_level_after
  }
  legalize_changed $before
  filler_placement -prefix FILL_ [fill_masters]
  global_connect
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/$stage/drc.rpt
  if {[check_antennas] > 0} {
    error "antenna violations after the repair"
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$stage/$level.spef
  read_spef -name extracted $results/$stage/$level.spef
}

# RESULT
set missing [llength [bist_paths 0]]
puts [format "bist result: worst slack from bist_en %.2f ps, %d endpoints under the margin, %d negative, %d cells stepped down%s" \
  [bist_worst] [llength [bist_paths $bist_margin]] $missing [dict size $stepped] \
  [expr {$repaired ? ", then repaired and routed" : ""}]]

# CHECKS
# Faster cells can only shorten a path, so hold may fall. Every scene keeps
# the hold margin, or the start's worst hold where that was lower, and no
# electrical limit is broken.
set figures [design_figures]
if {[dict get $figures hold] < min([dict get $baseline hold], $hold_margin * 1e-12)} {
  error [format "the ECO leaves hold at %.2f ps" [expr {[dict get $figures hold] * 1e12}]]
}
if {[electrical_violators] ne ""} {
  error "the ECO breaks an electrical limit"
}
set stream [open $results/$stage/stepped.tsv w]
puts $stream "cell\tstart\tnow"
foreach name [lsort [dict keys $stepped]] {
  set cell [get_cells -quiet $name]
  puts $stream "$name\t[dict get $stepped $name]\t[expr {$cell eq "" ? "removed" : [get_property $cell ref_name]}]"
}
close $stream
report_scene_stage
global_connect
check_placement -verbose
check_supplies
write_verilog $results/$stage/$level.v
write_stage $stage
# A repaired layout keeps the extraction of its routed wires, which nothing
# after the repair moves.
if {!$repaired} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$stage/$level.spef
}
