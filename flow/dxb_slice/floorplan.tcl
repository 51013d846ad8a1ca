# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# MACROS

# One row along the north edge: the route table at the west, the banks at the
# east. Each macro has its pins on its west edge, so pairs face each other
# across a channel (MY then R0) and stand back to back otherwise.
set route_table [order_by_index [block_instances fakeram_32x46] mem]
set banks [order_by_index [block_instances fakeregfile_32x46] bank]
if {[llength $route_table] != 3 || [llength $banks] != 4} {
  error "expected 3 route-table memories and 4 banks"
}

# Macro origins sit on the 48 nm M4 grid so that their M4 pins lie on tracks.
proc macro_row_y {inst top} {
  set height [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {floor(($top - $height) / 0.048) * 0.048}]
}

set width [expr {double([[[lindex $route_table 0] getMaster] getWidth]) / $units}]
set x $core_left
foreach inst $route_table orient {MY R0 MY} gap [list $macro_channel 0 0] {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list $x [macro_row_y $inst $core_top]]
  set x [expr {$x + $width + $gap}]
}

set width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $units}]
set x [expr {$core_right - $width}]
foreach inst [lreverse $banks] orient {R0 MY R0 MY} gap [list $macro_channel 0 $macro_channel 0] {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list $x [macro_row_y $inst $core_top]]
  set x [expr {$x - $gap - $width}]
}

# ROW ENDS
# Under the feed rule the strap pairs are centred in the core, and the rows
# are cut around the macros first and then end at strap pairs.
if {$feed_rule_rows} {
  set core_strap_offset [centred_strap_offset $core_strap_pitch $core_strap_width $core_strap_spacing]
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  puts "rows: [trim_rows_to_straps $core_strap_offset $core_strap_pitch $core_strap_width $core_strap_spacing] sites removed at strap pairs"
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS

# All pins on the south edge in the order of the data flow, each group on a
# stretch of the edge in proportion to its pin count.
set pin_groups {car_* cfg_* {clk rst_n scan_en test_mode scan_in* scan_out* bist_*} drn_*}
set pin_count [llength [get_ports *]]
set pins_left $pin_count
set edge_begin [expr {$core_left + 1.0}]
set edge_length [expr {$core_right - 1.0 - $edge_begin}]
foreach group $pin_groups {
  set names {}
  foreach port [get_ports $group] {
    lappend names [get_full_name $port]
  }
  set edge_end [expr {$edge_begin + $edge_length * [llength $names] / $pin_count}]
  set_io_pin_constraint -pin_names $names \
    -region [format "bottom:%.3f-%.3f" $edge_begin $edge_end]
  set edge_begin $edge_end
  incr pins_left -[llength $names]
}
if {$pins_left != 0} {
  error "$pins_left ports belong to no pin group, or to two"
}
place_pins -hor_layers M4 -ver_layers $pin_layer

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the slice's supply pins, where the top's M7 straps land.
# M5 and M6 at 2.7 um keep every rail within 1.35 um of a via stack and
# every memory supply pin within 1.35 um of an M6 pin.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over each memory cross all of its M4 supply pins. Sign-off
# draws a memory's whole current from the middle of those thin pins, so the
# straps lie close together. They stay 0.12 um wide: at 0.216 um the via to
# each pin left M4 shapes 0.096 um tall, an even multiple of the minimum
# width, which the deck's M4.W.3 rejects.
define_pdn_grid -name memories -macro -cells {fakeram_32x46 fakeregfile_32x46} \
  -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen
