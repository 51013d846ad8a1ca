# COMPOSITE OUTPUT REGISTERS
# For each m_axis_cmp_* port of dxb_lr: the register that drives it, the
# distance from the register's middle to the pin's (along x plus along y),
# and the clock-to-out at the pin, the data arrival there from the clock's
# edge at clk_core with the tree's latency, in the func constraints at one
# corner: the late arrival at SS, the early one at FF. Routed stages are
# timed on their extraction, placed ones on placement estimates. The table
# goes to REPORT; the spread across the bus is printed, with the clock
# transition at the registers' clock pins and their leaf drivers, and the
# distance from each register to its nearest spare cell. Where
# MAX_DISTANCE_UM is set, a register further from its pin fails.
source flow/common/setup.tcl
source flow/dxb_lr/port_registers.tcl

if {$::env(FROM_STAGE) in {route eco final spare spare_final vt_swap vt_final}} {
  read_stage_parasitics $::env(FROM_STAGE)
} else {
  estimate_parasitics -placement
}
check_constrained

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set side [expr {$corner eq "SS" ? "max" : "min"}]

# The arrival at a port, as the timer reports it, rise and fall together
proc port_arrival {port side} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property [get_ports $port] arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      error "$port has no $side arrival ($value)"
    }
    if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Spare cells, if the stage has them
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spares [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set stream [open $::env(REPORT) w]
puts $stream "port\tregister\tdistance_um\tclock_to_out_${corner}_ps\tclock_slew_${corner}_ps\tnearest_spare_um"
set distances {}
set arrivals {}
set slews {}
set nearest_spares {}
set leaves {}
foreach entry [composite_port_registers] {
  lassign $entry bterm register
  lassign [pin_centre $bterm] pin_x pin_y
  set box [$register getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
  set arrival [port_arrival [$bterm getName] $side]
  set clock_pin [get_pins -of_objects [get_cells [$register getName]] -filter "is_clock == 1"]
  set slew [get_property $clock_pin slew_${side}]
  set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
  if {$leaf ni $leaves} {
    lappend leaves $leaf
  }
  set nearest Inf
  foreach spare $spares {
    lassign $spare spare_x spare_y
    set nearest [expr {min($nearest, hypot($spare_x - $x, $spare_y - $y) / $units)}]
  }
  lappend distances $distance
  lappend arrivals $arrival
  lappend slews $slew
  lappend nearest_spares $nearest
  puts $stream [format "%s\t%s\t%.2f\t%.1f\t%.1f\t%s" [$bterm getName] [$register getName] $distance $arrival $slew \
    [expr {$nearest == Inf ? "-" : [format %.1f $nearest]}]]
}
close $stream
set spare_text [expr {[llength $spares] ? [format "nearest spare cell %.1f um at most" [tcl::mathfunc::max {*}$nearest_spares]] : "no spare cell"}]
puts [format "port registers %s %s: %d ports, register to pin %.2f to %.2f um; clock-to-out %.1f to %.1f ps, spread %.1f ps;\
  clock transition at the registers %.1f ps at most, from %s; %s" \
  $::env(FROM_STAGE) $corner [llength $arrivals] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
  [tcl::mathfunc::max {*}$slews] [join $leaves {, }] $spare_text]
if {[info exists ::env(MAX_DISTANCE_UM)] && $::env(MAX_DISTANCE_UM) ne ""} {
  if {[tcl::mathfunc::max {*}$distances] > $::env(MAX_DISTANCE_UM)} {
    puts [format "port registers: FAIL: %d registers stand further than %s um from their pins, up to %.2f um" \
      [llength [lsearch -all -exact [lmap distance $distances {expr {$distance > $::env(MAX_DISTANCE_UM)}}] 1]] \
      $::env(MAX_DISTANCE_UM) [tcl::mathfunc::max {*}$distances]]
    exit 1
  }
}
