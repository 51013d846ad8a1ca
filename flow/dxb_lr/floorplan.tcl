set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster dxb_slice]
set slice_width [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]
set memory_master [[ord::get_db] findMaster fakeram7_2048x39]
set memory_width [expr {double([$memory_master getWidth]) / $units}]
set memory_height [expr {double([$memory_master getHeight]) / $units}]

# Bump sites lie on a 50 um grid whose squares have the monitor's centre at
# the middle of one. Every site whose centre lies inside the outline is a
# bump, but for the four around the monitor. Returns x, y and net of each,
# VDD and VSS in a checkerboard.
proc bump_sites {width height} {
  set pitch $::bump_pitch
  set centre_x [expr {$width / 3.0}]
  set centre_y [expr {$height / 2.0}]
  set first_x [expr {$centre_x - $pitch / 2 - $pitch * floor(($centre_x - $pitch / 2) / $pitch)}]
  set first_y [expr {$centre_y - $pitch / 2 - $pitch * floor(($centre_y - $pitch / 2) / $pitch)}]
  set sites {}
  for {set x $first_x} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y < $height} {set y [expr {$y + $pitch}]} {
      if {abs($x - $centre_x) < $pitch && abs($y - $centre_y) < $pitch} {
        continue
      }
      set column [expr {round(($x - $centre_x - $pitch / 2) / $pitch)}]
      set row [expr {round(($y - $centre_y - $pitch / 2) / $pitch)}]
      lappend sites [list $x $y [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]]
    }
  }
  return $sites
}

# OUTLINE

# West to east: a channel, the 2 x 2 slice block with its middle channel, a
# gap, the eight memories in four face-to-face pairs around their pin
# channels, and the egress strip. The height is the memories' with rows
# above and below, in whole rows.
set row_height 0.27
set site_width 0.054
set channel [expr {floor(($channel_limit - 0.1) / $site_width) * $site_width}]
# Back to back, two memories' M4 obstructions are wide metal, and keep the
# spacing table's wide spacing
set memory_width_dbu [$memory_master getWidth]
set m4_spacing [expr {double([[[ord::get_db_tech] findLayer M4] getSpacing $memory_width_dbu 0]) / $units}]
set pair_step [expr {2 * $memory_width + $memory_channel + $m4_spacing + $site_width}]
set memory_start [expr {2 * $channel + 2 * $slice_width + $memory_gap}]
# The egress strip then widens, a site at a time, until every bump pad lies
# inside the outline.
set rows [expr {round(($memory_height + 2 * $memory_margin - 2 * $core_margin) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set die_width [expr {$memory_start + 4 * $pair_step + $egress_strip + $core_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set widest [expr {$die_width + $bump_pitch / 5}]
while 1 {
  set pads_inside 1
  foreach site [bump_sites $die_width $die_height] {
    lassign $site x y
    if {$x < $bump_pad / 2 || $x > $die_width - $bump_pad / 2 ||
        $y < $bump_pad / 2 || $y > $die_height - $bump_pad / 2} {
      set pads_inside 0
    }
  }
  if {$pads_inside} {
    break
  }
  set die_width [expr {$die_width + $site_width}]
  if {$die_width > $widest} {
    error "no egress strip up to 10 um wider puts every bump pad inside the outline"
  }
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "outline: %s x %s um (%.4f:1), channels of %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICES

# Slices 0 and 1 form the north row, 2 and 3 the south row mirrored about the
# x axis, so that every slice's pin edge faces the band. Origins sit on the
# 48 nm M5 grid, which keeps the slices' pins on the top's tracks.
set slices [order_by_index [block_instances dxb_slice] slice]
if {[llength $slices] != 4} {
  error "expected 4 slices"
}
set west [expr {round($channel / 0.048) * 0.048}]
set east [expr {round(($west + $slice_width + $channel) / 0.048) * 0.048}]
set north [expr {$die_height - $edge_gap - $slice_height}]
set south $edge_gap
foreach inst $slices x [list $west $east $west $east] y [list $north $north $south $south] \
    orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
set band_bottom [expr {$south + $slice_height}]
set band_top $north
set middle_channel [expr {$west + $slice_width + $channel / 2}]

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

# One row east of the slice block, upright and centred in the die's height.
# The pairs of the eastern slices, whose drain pins lie nearest, come first:
# memories 2, 3, 6, 7, then 0, 1, 4, 5. Each pair faces its pin channel (MY
# then R0), and the pairs stand back to back at the M4 spacing once their
# origins are snapped to the site grid.
set memories [order_by_index [block_instances fakeram7_2048x39] mem]
if {[llength $memories] != 8} {
  error "expected 8 delay memories"
}
set memory_y [expr {floor(($die_height - $memory_height) / 2 / 0.048) * 0.048}]
set x [expr {$memory_start - $m4_spacing}]
foreach index {2 3 6 7 0 1 4 5} orient {MY R0 MY R0 MY R0 MY R0} \
    gap [list $memory_channel 0 $memory_channel 0 $memory_channel 0 $memory_channel 0] {
  set x [expr {ceil(($x + $m4_spacing) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [[lindex $memories $index] getName] -location [list $x $memory_y] -orientation $orient
  set x [expr {$x + $memory_width + $gap}]
}
if {$x + $egress_strip > $die_width - $core_margin + 1e-6} {
  error "the memory row leaves no room for the egress strip"
}

# CLOCK MUX

# The cell that drives the slices' clock pins is the root of the tree. It is
# fixed in the row nearest the middle of those four pins, which lies on the
# band's centre line west of the monitor, so that the tree reaches the
# slices, the band and the memory row alike.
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
# The strap pairs are centred in the core, and the rows are cut around the
# macros first and then end at strap pairs.
set core_strap_offset [centred_strap_offset $core_strap_pitch $core_strap_width $core_strap_spacing]
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo
puts "rows: [trim_rows_to_straps $core_strap_offset $core_strap_pitch $core_strap_width $core_strap_spacing] sites removed at strap pairs"

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# PINS

# The clocks, the reset and the test pins enter on the south edge in the
# slice block's middle channel, under the clock root. The carrier stream
# comes in on the west edge within the band, and the composite leaves on the
# east edge beside the egress strip.
set south_pins [get_ports {clk_core rst_n scan_clk test_mode bist_en scan_en scan_in* scan_out* bist_done bist_fail}]
set_io_pin_constraint -pin_names [lmap port $south_pins {get_full_name $port}] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle_channel - $channel / 2 + 1}] [expr {$middle_channel + $channel / 2 - 1}]]
set band [format "%.3f-%.3f" [expr {$band_bottom + 1}] [expr {$band_top - 1}]]
set_io_pin_constraint -pin_names [lmap port [get_ports s_axis_car_*] {get_full_name $port}] -region left:$band
set_io_pin_constraint -pin_names [lmap port [get_ports m_axis_cmp_*] {get_full_name $port}] \
  -region [format "right:%.3f-%.3f" [expr {$memory_y + 1}] [expr {$memory_y + $memory_height - 1}]]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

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
# M6 pins. A VDD and a VSS strap on M7 therefore straddle the middle of every
# slice, and the others follow at the core grid's pitch.
set strap_offset [expr {$slice_width / 2 - 0.544 - 0.24 - 5.4 * floor(($slice_width / 2 - 0.784) / 5.4)}]
define_pdn_grid -name slices -macro -cells dxb_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# M5 straps over each memory cross all of its M4 supply pins: close
# together, and 0.12 um wide for the deck's M4.W.3.
define_pdn_grid -name memories -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 0.5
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
      for {set step -8} {$step <= 8} {incr step 4} {
        dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
      }
    }
  }
}
file mkdir $results/floorplan
set bumps [open $results/floorplan/bumps.toml w]
puts $bumps "# Written by flow/dxb_lr/floorplan.tcl from the bump grid and the M9 straps."
puts $bumps "\[power\]"
foreach net {VDD VSS} {
  if {[llength [dict get $feeds $net]] == 0} {
    error "no M9 strap of $net lies under its bumps"
  }
  puts $bumps "sources.$net = \[\n  [join [dict get $feeds $net] ",\n  "]\n\]"
}
close $bumps
