set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster dxb_slice]
set slice_width [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]

# Bump sites lie on a 50 um grid. Its rows run 25 um off the monitor's
# centre, as on grade 1. Its columns are centred across the outline, so that
# the east margin, where the slices' banks stand, is no larger than the west.
# Every site whose centre lies inside the outline is a bump, but for the four
# nearest the monitor. Returns x, y and net of each, VDD and VSS in a
# checkerboard.
proc bump_sites {width height} {
  set pitch $::bump_pitch
  set centre_x [expr {$width / 3.0}]
  set centre_y [expr {$height / 2.0}]
  set columns [expr {int(floor(($width - $::bump_pad) / $pitch)) + 1}]
  set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {$centre_y - $pitch / 2 - $pitch * floor(($centre_y - $pitch / 2) / $pitch)}]
  set sites {}
  for {set x $first_x} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y < $height} {set y [expr {$y + $pitch}]} {
      lappend sites [list $x $y [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    }
  }
  set nearest [lrange [lsort -real -index 2 $sites] 0 3]
  set bumps {}
  foreach site $sites {
    if {$site in $nearest} {
      continue
    }
    lassign $site x y
    set column [expr {round(($x - $first_x) / $pitch)}]
    set row [expr {round(($y - $first_y) / $pitch)}]
    lappend bumps [list $x $y [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]]
  }
  return $bumps
}

# OUTLINE

# Three channels of equal width (west edge, between the slices, east edge)
# set the width, and the height follows at 1.5:1 in whole rows. The channels
# take the widest whole sites under the limit, less 0.1 um for the slices'
# snap to the M5 grid. The outline stops on a channel, band or bump pad
# outside the plan rather than shrinking the channels.
set row_height 0.27
set site_width 0.054
set channel [expr {floor(($channel_limit - 0.1) / $site_width) * $site_width}]
set die_width [expr {2 * $slice_width + 3 * $channel}]
set rows [expr {round(($die_width / $outline_ratio - 2 * $core_margin) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set band [expr {$die_height - 2 * ($edge_gap + $slice_height)}]
if {$channel < $channel_least - 1e-6} {
  error [format "channels of %.3f um are under the plan's %.3f um" $channel $channel_least]
}
if {$band < $band_least - 1e-6} {
  error [format "the band of %.3f um is under the plan's %.3f um" $band $band_least]
}
foreach site [bump_sites $die_width $die_height] {
  lassign $site x y
  if {$x < $bump_pad / 2 || $x > $die_width - $bump_pad / 2 ||
      $y < $bump_pad / 2 || $y > $die_height - $bump_pad / 2} {
    error [format "the bump pad at %.2f %.2f um lies outside the outline" $x $y]
  }
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "outline: %s x %s um, channels of %.3f um, band of %.3f um" $die_width $die_height $channel $band]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $edge_gap \
    [expr {$die_width - $core_margin}] [expr {$die_height - $edge_gap}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]

# SLICES

# Slices 0 and 1 form the north row, 2 and 3 the south row mirrored about the
# x axis, so that every slice's pin edge faces the band. Origins sit on the
# 48 nm M5 grid, which keeps the slices' pins on the top's tracks.
set slices [order_by_index [block_instances dxb_slice] slice]
if {[llength $slices] != 4} {
  error "expected 4 slices"
}
set west [expr {round($channel / 0.048) * 0.048}]
set east [expr {round(($die_width - $channel - $slice_width) / 0.048) * 0.048}]
set north [expr {$die_height - $edge_gap - $slice_height}]
set south $edge_gap
foreach inst $slices x [list $west $east $west $east] y [list $north $north $south $south] \
    orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
set band_bottom [expr {$south + $slice_height}]
set band_top $north

# MONITOR KEEP-OUT

# No cells and no M1 to M4 within it. The rows are cut around it, which also
# ends the rails of the grid there.
set monitor_x [expr {$die_width / 3.0}]
set monitor_y [expr {$die_height / 2.0}]
set monitor [list \
  [expr {$monitor_x - $monitor_size / 2}] [expr {$monitor_y - $monitor_size / 2}] \
  [expr {$monitor_x + $monitor_size / 2}] [expr {$monitor_y + $monitor_size / 2}]]
set monitor_box [lmap coordinate $monitor {expr {round($coordinate * $units)}}]
create_blockage -region $monitor
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$monitor_box
}

# Rows within half a micron of it go too, since the grid keeps its rails
# apart from the routing blockage and would leave cells there unpowered.
lassign $monitor_box left bottom right top
set margin [expr {round(0.54 * $units)}]
set left [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right [expr {$right + $margin}]
set top [expr {$top + $margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set start [$box xMin]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($left - $start) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $step
  }
  set east_start [expr {$start + (($right - $start + $step - 1) / $step) * $step}]
  set east_sites [expr {($end - $east_start) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
  }
}

# DELAY MEMORIES

# Ordered by x as memories 0, 1, 4, 5 for the western slices and 2, 3, 6, 7
# for the eastern ones, centred in the band, each pair facing a pin channel
# (MY then R0). With every memory east of the monitor, the four channels
# share the width left and memory 7 stands at the core's east edge. With a
# pair west of the monitor, that pair stands against the keep-out's halo, and
# the east group keeps the plan's channels and shares what is left between
# the gap between its groups and the band's east end, memory_gap_share of it
# to the gap.
set memories [order_by_index [block_instances fakeram_256x64] mem]
if {[llength $memories] != 8} {
  error "expected 8 delay memories"
}
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $units}]
set memory_height [expr {double([$memory_master getHeight]) / $units}]
set memory_y [expr {floor(($monitor_y - $memory_height / 2) / 0.048) * 0.048}]
set group_start [expr {[lindex $monitor 2] + $memory_halo}]

# Memories that stand back to back keep at least the M4 spacing between
# their obstructions once their origins are snapped to the site grid, which
# can add up to that spacing and a site to each step.
set m4_spacing [expr {double([[[ord::get_db_tech] findLayer M4] getSpacing]) / $units}]
set snap [expr {$m4_spacing + $site_width}]
proc place_memories {start indices orients gaps} {
  set x [expr {$start - $::m4_spacing}]
  foreach index $indices orient $orients gap $gaps {
    set x [expr {ceil(($x + $::m4_spacing) / $::site_width - 1e-6) * $::site_width}]
    place_macro -macro_name [[lindex $::memories $index] getName] -location [list $x $::memory_y] -orientation $orient
    set x [expr {$x + $::memory_width + $gap}]
  }
  return $x
}
switch $memory_arrangement {
  east {
    set memory_channel [expr {($core_right - $group_start - 8 * $memory_width - 8 * $snap) / 4}]
    set west_memories {}
    set east_memories {0 1 4 5 2 3 6 7}
    set gaps [list $memory_channel 0 $memory_channel 0 $memory_channel 0 $memory_channel 0]
  }
  west_pair {
    set west_memories {0 1}
    set east_memories {4 5 2 3 6 7}
    set spare [expr {$core_right - $group_start - 6 * $memory_width - 3 * $memory_channel - 6 * $snap}]
    set gaps [list $memory_channel [expr {$spare * $memory_gap_share}] $memory_channel 0 $memory_channel 0]
  }
  default {
    error "unknown memory arrangement $memory_arrangement"
  }
}
if {$memory_channel < $memory_channel_least - 1e-6} {
  error [format "memory pin channels of %.3f um are under the plan's %.3f um" $memory_channel $memory_channel_least]
}
if {[llength $west_memories] > 0} {
  set west_start [expr {[lindex $monitor 0] - $memory_halo - 2 * $memory_width - $memory_channel - 2 * $snap}]
  place_memories $west_start $west_memories {MY R0} [list $memory_channel 0]
}
set east_end [place_memories $group_start $east_memories [lrange {MY R0 MY R0 MY R0 MY R0} 0 [llength $east_memories]-1] $gaps]
if {$east_end > $core_right + 1e-6} {
  error "the delay memories don't fit east of the monitor"
}
puts [format "delay memories: %s west, %s east, pin channels of %.3f um" \
  [expr {[llength $west_memories] ? $west_memories : "none"}] $east_memories $memory_channel]

# CLOCK MUX

# The cell that drives the slices' clock pins is the root of the tree. It is
# fixed in the row nearest the middle of those four pins, which lies on the
# band's centre line, clear of the delay memories, so that the tree reaches
# the slices and the band's registers alike.
set clock_net [[[lindex $slices 0] findITerm clk] getNet]
set clock_root {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_root [$iterm getInst]
  }
}
if {$clock_root eq ""} {
  error "no cell drives the slices' clock pins"
}
set pin_x 0.0
set pin_y 0.0
foreach inst $slices {
  if {[[$inst findITerm clk] getNet] ne $clock_net} {
    error "[$inst getName] is clocked from another net"
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set pin_x [expr {$pin_x + $x / 4.0}]
  set pin_y [expr {$pin_y + $y / 4.0}]
}

set root_width [[$clock_root getMaster] getWidth]
set halo [expr {round($memory_halo * $units)}]
set best {}
set best_distance Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [$row getSpacing]
  set x [expr {[$box xMin] + round(($pin_x - [$box xMin]) / $step) * $step}]
  set y [$box yMin]
  if {$x < [$box xMin] || $x + $root_width > [$box xMax]} {
    continue
  }
  set clear 1
  foreach inst [block_instances *] {
    set macro [$inst getBBox]
    if {$x + $root_width > [$macro xMin] - $halo && $x < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} {
      set clear 0
    }
  }
  set distance [expr {abs($y - $pin_y)}]
  if {$clear && $distance < $best_distance} {
    set best [list $x $y [$row getOrient]]
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no free row near the middle of the slices' clock pins"
}
lassign $best x y orient
$clock_root setOrient $orient
$clock_root setLocation $x $y
$clock_root setPlacementStatus FIRM
puts [format "clock root: %s at %.2f %.2f um, %.2f um from the middle of the slices' clock pins" \
  [$clock_root getName] [expr {double($x) / $units}] [expr {double($y) / $units}] \
  [expr {double($best_distance) / $units}]]

# ROW ENDS
# Under the feed rule the strap pairs are centred in the core, and the rows
# are cut around the macros first and then end at strap pairs.
if {$feed_rule_rows} {
  set core_strap_offset [centred_strap_offset $core_strap_pitch $core_strap_width $core_strap_spacing]
  cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo
  puts "rows: [trim_rows_to_straps $core_strap_offset $core_strap_pitch $core_strap_width $core_strap_spacing] sites removed at strap pairs"
}

# PIN CHANNELS
# The rows left between two facing memories go, so that their channel
# carries pin escape alone.
set memory_boxes [lmap inst $memories {$inst getBBox}]
set memory_bottom [[lindex $memory_boxes 0] yMin]
set memory_top [[lindex $memory_boxes 0] yMax]
set channel_dbu [expr {round(($memory_channel + $snap) * $units)}]
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $memory_top || [$box yMax] <= $memory_bottom} {
    continue
  }
  set west_gap Inf
  set east_gap Inf
  foreach memory $memory_boxes {
    if {[$memory xMax] <= [$box xMin]} {
      set west_gap [expr {min($west_gap, [$box xMin] - [$memory xMax])}]
    }
    if {[$memory xMin] >= [$box xMax]} {
      set east_gap [expr {min($east_gap, [$memory xMin] - [$box xMax])}]
    }
  }
  if {$west_gap + $east_gap + [$box dx] <= $channel_dbu} {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
puts "rows: $channel_rows removed from the memory pin channels"

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# PINS

# The clock and reset enter at the north centre and the scan clock at the
# south centre, in the channel between the slices. The carrier stream comes
# in on the west edge and the composite leaves on the east, both within the
# band. The other test pins share the south channel.
# With the slices on the die edges the core, and with it the M5 straps,
# reaches the north and south edges, so the pins there keep 0.1 um clear of
# every strap pair.
set strap_gaps {}
set strap_left [expr {$core_left + $core_strap_offset - 0.1}]
while {$strap_left < $die_width} {
  lappend strap_gaps [list $strap_left [expr {$strap_left + 2 * $core_strap_width + $core_strap_spacing + 0.2}]]
  set strap_left [expr {$strap_left + $core_strap_pitch}]
}
proc clear_of_straps {x} {
  foreach gap $::strap_gaps {
    lassign $gap left right
    if {$x > $left && $x < $right} {
      return [expr {ceil($right / 0.048) * 0.048}]
    }
  }
  return $x
}
set centre [expr {$die_width / 2}]
set clock_x [clear_of_straps $centre]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [clear_of_straps [expr {$clock_x + 0.96}]] $die_height] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

set band [format "%.3f-%.3f" [expr {$band_bottom + 1}] [expr {$band_top - 1}]]
set_io_pin_constraint -pin_names [lmap port [get_ports s_axis_car_*] {get_full_name $port}] -region left:$band

# Where the easternmost memory stands at the core's edge, its obstruction
# covers the edge between its halos, and the composite pins take the band's
# rows above and below it, half each.
set composite [lmap port [get_ports m_axis_cmp_*] {get_full_name $port}]
set east_memory [lindex [lsort -integer -index 0 [lmap box $memory_boxes {list [$box xMax] $box}]] end 1]
if {$core_right - double([$east_memory xMax]) / $units < 2 * $memory_halo} {
  set half [expr {[llength $composite] / 2}]
  set south_top [expr {double([$east_memory yMin]) / $units - $memory_halo}]
  set north_bottom [expr {double([$east_memory yMax]) / $units + $memory_halo}]
  set_io_pin_constraint -pin_names [lrange $composite 0 [expr {$half - 1}]] \
    -region [format "right:%.3f-%.3f" [expr {$band_bottom + 1}] $south_top]
  set_io_pin_constraint -pin_names [lrange $composite $half end] \
    -region [format "right:%.3f-%.3f" $north_bottom [expr {$band_top - 1}]]
} else {
  set_io_pin_constraint -pin_names $composite -region right:$band
}
set test_pins [get_ports {test_mode bist_en scan_en scan_in* scan_out* bist_done bist_fail}]
set_io_pin_constraint -pin_names [lmap port $test_pins {get_full_name $port}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $channel / 2 + 1}] [expr {$centre + $channel / 2 - 1}]]
set excluded {}
if {$edge_gap < $core_margin} {
  foreach gap $strap_gaps {
    lassign $gap left right
    foreach edge {bottom top} {
      lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $left $right]
    }
  }
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] {*}$excluded

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps run over everything and land on the slices' M6 supply pins. M8
# and M9 carry power only, at the widest the rules allow, since the bumps
# stand 50 um apart and four around the monitor are missing. The vias from
# M6 to M7 and from M8 to M9 get a wider cut pitch than the default, whose
# cuts stand closer than the rules allow.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Sign-off draws each slice's whole current from the middle of each of its
# M6 pins, which are 0.288 um wide and as long as the slice. A VDD and a VSS
# strap on M7 therefore straddle the middle of every slice, and the others
# follow at the core grid's pitch.
set strap_offset [expr {$slice_width / 2 - 0.544 - 0.24 - 5.4 * floor(($slice_width / 2 - 0.784) / 5.4)}]
define_pdn_grid -name slices -macro -cells dxb_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# M5 straps over each memory cross all of its M4 supply pins, as in the
# slice: close together, and 0.12 um wide for the deck's M4.W.3.
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

# BUMPS

# Each bump is given to sign-off as feed points on its own rail's M9 straps
# within its pad, every 4 um along each strap.
set feeds {VDD {} VSS {}}
foreach site [bump_sites $die_width $die_height] {
  lassign $site x y net
  set pad_left [expr {round(($x - $bump_pad / 2) * $units)}]
  set pad_right [expr {round(($x + $bump_pad / 2) * $units)}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" ||
          [$box xMin] < $pad_left || [$box xMax] > $pad_right} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      # The pads of the southmost row reach below the VDD straps' ends
      for {set step -8} {$step <= 8} {incr step 4} {
        set feed_y [expr {$y + $step}]
        if {$feed_y * $units >= [$box yMin] && $feed_y * $units <= [$box yMax]} {
          dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
        }
      }
    }
  }
}
file mkdir $results/floorplan
set bumps [open $results/floorplan/bumps.toml w]
puts $bumps "# Written by flow/dxb_c/floorplan.tcl from the bump grid and the M9 straps."
puts $bumps "\[power\]"
foreach net {VDD VSS} {
  if {[llength [dict get $feeds $net]] == 0} {
    error "no M9 strap of $net lies under its bumps"
  }
  puts $bumps "sources.$net = \[\n  [join [dict get $feeds $net] ",\n  "]\n\]"
}
close $bumps
