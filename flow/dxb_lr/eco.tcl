source flow/dxb/eco.tcl

# CLOCK SLEW

# Memories 4 and 5 stand east of the registers that the tree's leaves feed,
# so their clock buffers hang on a net one level above the leaves, up to
# 70 um away. The driver of every clock net with a pin over the tree's
# target at SS is stepped up a size, a round at a time.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
for {set round 1} {$round <= 8} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slew_max] <= $tree_max_slew + 10} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
      puts "clock slew: $name is a $master and keeps its size"
      continue
    }
    set index [lsearch -exact $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
      continue
    }
    set larger [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$vt
    replace_cell $name $larger
    puts "clock slew: round $round, $name from $master to $larger"
  }
}
