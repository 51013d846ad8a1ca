set platform $::env(FLOW_HOME)/platforms/asap7
set rail $::env(RAIL)
set scale $::env(POWER_SCALE)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "block IR $::rail: FAIL: $message"
  exit 1
}

foreach file [list $::env(FLAT_DEF) $::env(POWER) $platform/setRC.tcl] {
  if {![file readable $file]} {
    fail "$file does not exist"
  }
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_32x46 fakeregfile_32x46 fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLAT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# The platform gives each metal's resistance per um at its minimum width, in
# kohm, and each via's per cut. M8 and M9 have no value there, so they take
# M7's sheet resistance, and V9, which only the bump layer above M9 uses,
# takes V8's.
set stream [open $platform/setRC.tcl]
set text [read $stream]
close $stream
set sheet {}
foreach {line layer kohms} [regexp -all -line -inline {^set_layer_rc -layer (M[0-9]) -resistance (\S+)} $text] {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  dict set sheet $layer [expr {$kohms * 1000.0 * $width}]
}
foreach {line layer kohms} [regexp -all -line -inline {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $text] {
  dict set sheet $layer [expr {$kohms * 1000.0}]
}
foreach layer {M8 M9} {
  dict set sheet $layer [dict get $sheet M7]
}
dict set sheet V9 [dict get $sheet V8]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $sheet $layer] || [$tech findLayer $layer] eq "NULL"} {
    fail "no resistance for $layer in $platform/setRC.tcl"
  }
  [$tech findLayer $layer] setResistance [dict get $sheet $layer]
}
puts "sheet resistance (ohm a square, or a cut): $sheet"

# SUPPLIES
set net [$block findNet $rail]
if {$net eq "NULL"} {
  fail "the layout has no net $rail"
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER {set_pdnsim_net_voltage -net [$other getName] -voltage $::env(SUPPLY_V)}
    GROUND {set_pdnsim_net_voltage -net [$other getName] -voltage 0}
  }
}

# INSTANCE POWER
# Every instance of the layout must have a power from the virus run.
set stream [open $::env(POWER)]
gets $stream header
if {$header ne "instance\tmaster\tpower_w"} {
  fail "$::env(POWER) does not start with its header"
}
set watts [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name master value
  dict set watts $name $value
}
close $stream
set total 0.0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    lappend missing $name
    continue
  }
  set value [expr {[dict get $watts $name] * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $value
  set total [expr {$total + $value}]
}
if {[llength $missing] > 0} {
  fail "[llength $missing] instances have no power, such as [lindex $missing 0]"
}
puts [format "block IR %s: %d instances draw %.2f mW (%.2f times the virus power)" \
  $rail [llength [$block getInsts]] [expr {$total * 1e3}] $scale]

# ANALYSIS
if {[catch {analyze_power_grid -net $rail -voltage_file $::env(VOLTAGES)} message]} {
  fail $message
}
puts "block IR $rail: voltages in $::env(VOLTAGES)"
