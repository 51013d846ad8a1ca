set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

source flow/common/procs.tcl
source flow/$level/setup.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# DESIGN
if {$::env(STAGE) eq "floorplan"} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $results/$::env(FROM_STAGE)/$level.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

read_constraints $::env(SDC_FILE)

# PARASITICS

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis, so they get the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
