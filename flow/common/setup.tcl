set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results build/$level
set_thread_count $::env(THREADS)

source flow/common/procs.tcl
source flow/$level/setup.tcl

# A speed grade's level lays out a module of another name
if {![info exists design]} {
  set design $level
}

# Threshold swaps, supply feeds, the bist stage and the feed fill are judged
# in every mode at every corner in one session.
if {$::env(STAGE) in {vt_swap vt_final feed bist feed_fill}} {
  source flow/common/scenes.tcl
  return
}

# CORNERS

# Placement is timed at the slow corner alone. From the clock tree on, the
# fast corner is loaded beside it so that hold is repaired where it binds.
# A timing view is written with its own corner alone.
set tree_stages {clock route eco final patch patch_route patch_eco patch_final spare spare_final lock lock_final
  vt_swap vt_final feed bist feed_fill}
set tree_built [expr {[info exists ::env(FROM_STAGE)] && $::env(FROM_STAGE) in $tree_stages}]
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} elseif {$tree_built || $::env(STAGE) in $tree_stages} {
  set corners {SS FF}
} else {
  set corners {SS}
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# LIBRARIES
read_kit_lefs $block_lefs

foreach library_corner $corners {
  foreach library [concat [kit_libraries $library_corner] [block_libs $library_corner]] {
    if {[llength $corners] > 1} {
      read_liberty -corner $library_corner $library
    } else {
      read_liberty $library
    }
  }
}

# DESIGN
if {$::env(STAGE) eq "floorplan"} {
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $results/$::env(FROM_STAGE)/$level.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The port budgets count from the mean clock arrival at the registers once a
# tree stands, which the constraints take from the design as read.
set ::clock_tree_built $tree_built
read_constraints $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
set_kit_rc
