source flow/common/setup.tcl
source flow/common/patch_procs.tcl
source flow/$level/patch.tcl
file mkdir $results/patch
set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]

# RELEASED CELLS
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
write_verilog $results/patch/released.v
set channel [open $results/patch/released.txt w]
puts $channel [join [dict keys $released] \n]
close $channel
remove_fillers
set fill_removed [expr {[dict size $released] - [llength [$block getInsts]]}]
puts "patch: $fill_removed fill cells removed"
global_route -start_incremental

# LOGIC
# The new netlist's cones are copied in, and the released cells that fed
# the changed registers are swept once nothing reads them.
exec $::env(PYTHON) scripts/eco/patch_cones.py --top $level --netlist $::env(PATCH_NETLIST) \
  --released $results/patch/released.v --output $results/patch/edits.tcl \
  {*}[concat {*}[lmap lef $patch_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap pattern $patch_registers_changed {list --register $pattern}]] >@ stdout
source $results/patch/edits.tcl

foreach cell $patch_cells {
  lassign $cell name master
  odb::dbInst_create $block [find_master $master] $name
}
foreach register $patch_registers {
  lassign $register name master source
  odb::dbInst_create $block [find_master [scan_master $master]] $name
}
foreach pin $patch_pins {
  lassign $pin name pin_name kind target target_pin
  [[$block findInst $name] findITerm $pin_name] connect [patch_net $kind $target $target_pin]
}
set swept_nets {}
foreach pin $patch_rewired {
  lassign $pin name pin_name kind target target_pin
  set iterm [[$block findInst $name] findITerm $pin_name]
  lappend swept_nets [list [$iterm getNet] $name]
  $iterm disconnect
  $iterm connect [patch_net $kind $target $target_pin]
}
set removed [sweep_unloaded $swept_nets]
puts "patch: [llength $patch_cells] gates and [llength $patch_registers] registers and clock gates added,\
  [llength $patch_rewired] register inputs rewired, [llength $removed] released cells left unloaded and removed"
set channel [open $results/patch/removed.txt w]
foreach cell [lsort -index 0 $removed] {
  puts $channel [join $cell \t]
}
close $channel

# CLOCK GATES
# A new clock gate takes its released sibling's size. The new gates beside
# one sibling share a new leaf buffer, a copy of the one that drives the
# sibling, on the same parent net, so that the released leaves keep their
# loads and the parent gains one input.
set gate_groups [dict create]
foreach register $patch_registers {
  lassign $register name master
  if {[string match ICG* $master]} {
    if {![dict exists $patch_gate_siblings $name]} {
      error "new clock gate $name has no released sibling in flow/$level/patch.tcl"
    }
    set sibling [$block findInst [dict get $patch_gate_siblings $name]]
    [$block findInst $name] swapMaster [$sibling getMaster]
    dict lappend gate_groups [[$sibling findITerm CLK] getNet] $name
  }
}
set clock_buffers {}
foreach leaf [dict keys $gate_groups] {
  set leaf_buffer [leaf_driver $leaf]
  set parent [touch [[$leaf_buffer findITerm A] getNet]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] patch_[$leaf_buffer getName]]
  set net [odb::dbNet_create $block patch_[$leaf getName]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach name [dict get $gate_groups $leaf] {
    set inst [$block findInst $name]
    set sibling [$block findInst [dict get $patch_gate_siblings $name]]
    $inst setLocation {*}[$sibling getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
  puts "clock: [$buffer getName] on [$parent getName] beside [$leaf_buffer getName] clocks [join [dict get $gate_groups $leaf] {, }]"
}

# PLACEMENT
# A new clock gate starts on its released sibling, and its leaf buffer on
# the sibling's leaf buffer. Every other new cell starts at the middle of
# the placed pins that it connects to, in a few passes so that the
# placement spreads along the new cones, and the legalizer then moves only
# the new cells.
set new_cells [concat [lmap cell [concat $patch_cells $patch_registers] {$block findInst [lindex $cell 0]}] $clock_buffers]
set free_cells [lmap cell $patch_cells {$block findInst [lindex $cell 0]}]
foreach register $patch_registers {
  if {![string match ICG* [lindex $register 1]]} {
    lappend free_cells [$block findInst [lindex $register 0]]
  }
}
place_at_neighbours $free_cells 6
hold_released_cells $released LOCKED
detailed_placement
hold_released_cells $released PLACED
check_placement -verbose
rehome_inputs [lrange $new_cells 0 end-[llength $clock_buffers]] $released

# SCAN
# New registers get the scan enable from the nearest released scan flop's
# net. They are cut by x into one group for each of the top's own chains,
# which run in stripes from west to east, so that the chains stay within one
# flop of each other. Each group is walked in rows and joins its chain as
# one segment at the link that it lengthens least.
lassign [own_chain_members $own_chains] chain_members chain_lengths
set new_flops {}
foreach register $patch_registers {
  lassign $register name master
  set inst [$block findInst $name]
  [$inst findITerm SE] connect [nearest_net_of_pin SE $inst $released SDFH*]
  if {![string match ICG* $master]} {
    lappend new_flops [list {*}[centre $inst] $inst]
  }
}
set new_flops [lsort -real -index 0 $new_flops]
set chain_count [llength $own_chains]
for {set position 0} {$position < $chain_count} {incr position} {
  set first [expr {[llength $new_flops] * $position / $chain_count}]
  set last [expr {[llength $new_flops] * ($position + 1) / $chain_count - 1}]
  set group [lrange $new_flops $first $last]
  set walk [lmap flop [serpentine $group [expr {2.7 * $units}] 1] {lindex $flop 2}]
  insert_segment $walk [lindex $own_chains $position] chain_members
}
set lengths {}
foreach chain $own_chains {
  lappend lengths [llength [lmap {name member} $chain_members {expr {$member == $chain ? 1 : [continue]}}]]
}
puts "scan: own chains hold [join [dict values $chain_lengths] {, }] flops before the patch and [join $lengths {, }] after it"

# CLOCK
# A new register hangs on the gate that clocks it in the new netlist: a new
# gate directly, a released one at its leaf nearest the register.
foreach register $patch_registers {
  lassign $register name master source
  set inst [$block findInst $name]
  if {[string match ICG* $master]} {
    continue
  }
  set gate [$block findInst $source]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "$name is clocked by $source, which is no clock gate: a register on the clock root needs a leaf buffer of its own"
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {[dict exists $released $source]} {
    set leaf [nearest_leaf $gated $inst]
  } else {
    set leaf [touch $gated]
  }
  [$inst findITerm CLK] connect $leaf
}
# REPAIR
# Only new cells and the nets that reach them are sized and buffered: the
# released cells and nets are held as they are, and the cells stay in place
# while the new ones are legalized.
estimate_parasitics -placement
set_dont_use $dont_use_cells
repair_new_cells $released
release_touched_wires
global_route -end_incremental

# CHECKS
global_connect
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
check_constrained
report_patch_clocks $patch_registers $released
report_stage
write_stage patch
