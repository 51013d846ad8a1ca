lassign $argv top out threads file_list sdc
set libraries [lrange $argv 5 end]
set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first library sets the units, and the macros' views follow.
foreach library $libraries {
    read_liberty $library
}
# DFFHQx4 has no scan twin, and the small cells, scan flops and clock gates are barred as in the layout flow
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# SOURCES
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match #* $line]} continue
    if {[string match -* $line] || [string match +* $line]} {
        error "$file_list: option $line is not read here"
    }
    lappend sources $line
}
close $channel
# The slices are grade 1's hardened block as released, timed by its view
read_rtl -top $top -blackbox dxb_slice $sources

# REGISTERS
# Every register of the text keeps its name and its polarity, so that the RTL check and eqcheck pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# KEPT CELLS
# Every clock gate, the clock mux and the reset synchronizer stay as instantiated.
set kept [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
foreach wrapper {u_clock_mux u_reset_sync} {
    set instance [get_cells -quiet $wrapper]
    if {![llength $instance]} {
        error "$top has no instance $wrapper"
    }
    lappend kept {*}$instance
}
set_dont_touch $kept

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/synth.v

# CELL REPORT
set count [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count $master
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0
    }
    if {![dict exists $area $master]} {
        dict set area $master 0.0
    }
    dict set area $master [expr {[dict get $area $master] + $cell_area}]
}
set groups {R 0 L 0 SL 0}
set standard 0
set standard_area 0.0
set report [open $out/cells.txt w]
puts $report [format "%-32s %8s %12s" cell count area_um2]
foreach master [lsort [dict keys $count]] {
    set number [dict get $count $master]
    puts $report [format "%-32s %8d %12.3f" $master $number [dict get $area $master]]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr groups $vt $number
        incr standard $number
        set standard_area [expr {$standard_area + [dict get $area $master]}]
    }
}
puts $report ""
puts $report [format "standard cells %d, area %.3f um2" $standard $standard_area]
foreach {vt name} {R RVT L LVT SL SLVT} {
    set share [expr {$standard ? 100.0 * [dict get $groups $vt] / $standard : 0.0}]
    puts $report [format "%-4s %8d %6.2f%%" $name [dict get $groups $vt] $share]
}
close $report
