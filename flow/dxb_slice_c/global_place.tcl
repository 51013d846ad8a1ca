source flow/common/setup.tcl
set block [ord::get_db_block]

# PLACEMENT DENSITY
# Taken from the rows that remain after the cuts and the trimming at strap
# pairs: the movable cells' share of the free row area, with headroom for the
# tree, hold buffers and repair, and never below the level's own density. A
# fixed density below that share stops the placer at once.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set fixed_area 0.0
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set fill [expr {$movable_area / ($row_area - $fixed_area)}]
set density [expr {min(1.0, max($place_density, $fill + $place_density_headroom))}]
set units [$block getDbUnitsPerMicron]
puts [format "placement density: %.3f, movable cells %.1f um2 in %.1f um2 of free rows (%.1f%%)" \
  $density [expr {$movable_area / $units / $units}] [expr {($row_area - $fixed_area) / $units / $units}] [expr {100 * $fill}]]

# GLOBAL PLACEMENT
set_dont_use $dont_use_cells
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
check_constrained
check_supplies
report_stage
write_stage global
