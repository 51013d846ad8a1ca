# KIT VIEWS

# One corner's Liberty for every threshold flavour, and the other views
# given (memories, blocks).
proc read_kit_liberty {corner other_libs} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $other_libs {
    read_liberty $lib
  }
}

# The kit's LEF and the memories' LEF as well, for the given memory views.
proc read_kit {corner memory_libs} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lib $memory_libs {
    read_lef $platform/lef/[file rootname [file tail $lib]].lef
  }
  read_kit_liberty $corner $memory_libs
}

# FLAT DESIGN

# The block's netlist comes first, so that the top links its copies as
# modules and the design holds every cell of both levels. Each copy of the
# block reads its parasitics under its instance. The copies are returned in
# the order of their index.
proc link_hierarchy {netlists top block top_spef block_spef} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -hier $top

  # Linked with its hierarchy, each copy becomes a module of its own, so the
  # copies are found in the top's netlist.
  set copies {}
  if {$block ne ""} {
    set top_netlist [lindex $netlists end]
    set stream [open $top_netlist]
    set text [read $stream]
    close $stream
    foreach {line name} [regexp -all -line -inline "^\\s*$block\\s+(\\S+)\\s*\\(" $text] {
      if {![regexp {([0-9]+)\D*$} $name -> index]} {
        error "copy $name of $block has no index"
      }
      lappend copies [list $index $name]
    }
    set copies [lmap pair [lsort -integer -index 0 $copies] {lindex $pair 1}]
    if {[llength $copies] == 0} {
      error "$top_netlist holds no copy of $block"
    }
  }

  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $block_spef
  }
  return $copies
}

# PARASITICS

# Every driver with a load must have parasitics. Outputs that drive nothing,
# such as a full adder's unused carry, have no wire, and tie cells hold a
# constant that is not timed.
proc check_parasitics {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> count] ||
      ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "the parasitic annotation report could not be read"
  }
  set unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "the parasitic annotation report names $name, which is no pin"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[llength $loads] > 0 && ![string match TIE* $master]} {
      puts "no parasitics: $name"
      incr unannotated
    }
  }
  if {$unannotated + $partial > 0} {
    error "$unannotated loaded drivers have no parasitics and $partial only some"
  }
}
