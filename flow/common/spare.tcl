source flow/common/setup.tcl
source flow/common/patch_procs.tcl
source flow/$level/spare.tcl
file mkdir $results/spare
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# RELEASED CELLS
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# CLUSTER COUNT
# A cluster holds one cell of each kind that a metal change is expected to
# need, each in its smallest drive and the regular threshold.
set spare_mix {
  flop SDFHx1_ASAP7_75t_R
  gate ICGx1_ASAP7_75t_R
  clkbuf BUFx2_ASAP7_75t_R
  nand NAND2xp33_ASAP7_75t_R
  nor NOR2xp33_ASAP7_75t_R
  aoi AOI22xp33_ASAP7_75t_R
  oai OAI22xp33_ASAP7_75t_R
  xor XOR2xp5_ASAP7_75t_R
  inv INVxp33_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}

# Utilization counts standard cells, taps and macros, as the layout check
# does, so fill and decap are left out.
set used_area 0.0
set cell_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master getType] eq "CORE"} {
    lassign [centre $inst] x y
    lappend cell_centres [format "%.3f %.3f" [expr {$x / $units}] [expr {$y / $units}]]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
set cluster_area 0.0
foreach {kind master} $spare_mix {
  set cell [find_master $master]
  set cluster_area [expr {$cluster_area + double([$cell getWidth]) * [$cell getHeight] / ($units * $units)}]
}
if {[info exists spare_utilization]} {
  set room [expr {$spare_utilization / 100.0 * $core_area - $used_area}]
  set clusters [expr {int(floor($room / $cluster_area))}]
  puts [format "spare: %.2f um2 left under %.1f%% utilization, room for %d clusters of %.3f um2" \
    $room $spare_utilization $clusters $cluster_area]
} else {
  set cells_wanted [expr {$spare_share / 100.0 * [llength $cell_centres]}]
  set clusters [expr {int(ceil($cells_wanted / ([llength $spare_mix] / 2)))}]
  puts [format "spare: %.0f cells are %.1f%% of the %d placed cells, at least %d clusters" \
    $cells_wanted $spare_share [llength $cell_centres] $clusters]
}

# CLUSTER SITES
set channel [open $results/spare/cells.txt w]
puts $channel [join $cell_centres \n]
close $channel
exec $::env(PYTHON) scripts/eco/spare_sites.py $results/spare/cells.txt --clusters $clusters \
  --distance $spare_distance --margin $spare_margin --output $results/spare/sites.txt >@ stdout
set channel [open $results/spare/sites.txt]
set sites [split [string trim [read $channel]] \n]
close $channel

# CLUSTERS
# Every input is tied within its cluster, clocks included, so that no spare
# joins a clock tree or a timing path until a metal change uses it.
set spare_high_kinds {nand nor aoi oai}
set spares {}
set cluster 0
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set counts [dict create]
  foreach {kind master} $spare_mix {
    dict incr counts $kind
    set inst [odb::dbInst_create $block [find_master $master] $prefix\_$kind[expr {[dict get $counts $kind] - 1}]]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend spares [list $inst $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {$kind in $spare_high_kinds} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    switch $kind {
      tielo {[$inst findITerm L] connect $low}
      tiehi {[$inst findITerm H] connect $high}
    }
  }
  incr cluster
}

# PLACEMENT
# The legalizer moves only the spares: every released cell is held.
hold_released_cells $released LOCKED
detailed_placement
hold_released_cells $released PLACED
set moved 0.0
foreach spare $spares {
  lassign $spare inst x y
  lassign [centre $inst] placed_x placed_y
  set moved [expr {max($moved, hypot($placed_x / $units - $x, $placed_y / $units - $y))}]
}
puts [format "spare: %d cells in %d clusters, at most %.1f um from their cluster's site" \
  [llength $spares] $cluster $moved]

# DECAP AND FILL
# Decap takes the free sites before routing, since the router must see its
# first metal (fill_masters).
filler_placement -prefix FILL_ [fill_masters]
global_connect
global_route -end_incremental

# CHECKS
check_placement -verbose
check_supplies
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] ne [[$inst getMaster] getName]} {
    error "released cell $name changed"
  }
}
set missing [lmap name [dict keys $released] {expr {[$block findInst $name] eq "NULL" && ![string match FILLER* [dict get $released $name]] ? $name : [continue]}}]
if {[llength $missing] > 0} {
  error "[llength $missing] released cells are gone, such as [lindex $missing 0]"
}
read_stage_parasitics $::env(FROM_STAGE)
report_stage
write_stage spare
