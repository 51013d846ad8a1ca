source flow/common/setup.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc is_tie {iterm} {
  return [expr {$iterm ne "NULL" && [string match TIE* [[[$iterm getInst] getMaster] getName]]}]
}

# Make a scan output port carry a net. The port's own logic is a constant
# tie in the netlist: the input that takes the tie, or a new buffer, gets the
# net instead.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  lassign [trace_driver $port_net NULL] driver load
  if {$driver ne "NULL" && [$driver getNet] eq $net} {
    return
  }
  if {![is_tie $driver]} {
    error "port $port is driven by logic other than a tie"
  }
  if {$load ne "NULL"} {
    $load disconnect
    $load connect $net
    return
  }
  $driver disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${port}_scan]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[$block findBTerm $port] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# OWN CHAINS

# The test pins stand together in the slice block's middle channel, while
# the top's flops spread over 500 um, so a chain whose stripe lies east
# would start and end 230 um from its pins, against half a period in func.
# Each chain therefore first takes the free flop nearest its scan input pin
# as its head and the free ungated flop nearest its scan output pin as its
# tail, from all of the top's flops. The rest are cut into one stripe of
# equal count per chain, west to east, and each chain runs from its head up
# one half of its stripe and down the other to its tail.
proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {[$box xCenter] / $::units}] [expr {[$box yCenter] / $::units}]]
}

proc distance {flop point} {
  return [expr {abs([lindex $flop 0] - [lindex $point 0]) + abs([lindex $flop 1] - [lindex $point 1])}]
}

# A flop behind a clock gate has a later clock than the tree's mean
proc gated {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest {flops point} {
  set best 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[distance [lindex $flops $index] $point] < [distance [lindex $flops $best] $point]} {
      set best $index
    }
  }
  return $best
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "[$inst getName] is clocked on the falling edge and would need a lockup latch"
  }
  if {[string match SDFH* $master]} {
    set box [$inst getBBox]
    lappend flops [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}] $inst]
  }
}

# ENDS
set ends {}
foreach chain $own_chains {
  set index [nearest $flops [pin_centre "scan_in\[$chain\]"]]
  set head [lindex $flops $index]
  set flops [lreplace $flops $index $index]

  set candidates [lmap flop $flops {expr {[gated [lindex $flop 2]] ? [continue] : $flop}}]
  if {![llength $candidates]} {
    error "chain $chain has no ungated flop to end on"
  }
  set tail [lindex $candidates [nearest $candidates [pin_centre "scan_out\[$chain\]"]]]
  set index [lsearch -exact $flops $tail]
  set flops [lreplace $flops $index $index]
  dict set ends $chain [list $head $tail]
}

# STRIPES
set flops [lsort -real -index 0 $flops]
set chain_count [llength $own_chains]
set band 2.7

for {set position 0} {$position < $chain_count} {incr position} {
  set chain [lindex $own_chains $position]
  set first [expr {[llength $flops] * $position / $chain_count}]
  set last [expr {[llength $flops] * ($position + 1) / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  lassign [dict get $ends $chain] head tail

  # Of the two ways round the stripe, the one whose ends lie nearer the
  # head and the tail is taken.
  set middle [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$middle - 1}]]
  set east [lrange $stripe $middle end]
  set best_length Inf
  foreach {up down} [list $west $east $east $west] {
    set body [concat [serpentine $up $band 1] [serpentine $down $band 0]]
    set length [expr {[llength $body] == 0 ? 0 :
      [distance $head [lindex $body 0]] + [distance $tail [lindex $body end]]}]
    if {$length < $best_length} {
      set best_length $length
      set walk [concat [list $head] $body [list $tail]]
    }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $walk {
    set inst [lindex $flop 2]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port "scan_out\[$chain\]" $previous
  puts [format "scan: chain %d holds %d flops, %.1f um from scan_in and %.1f um from scan_out" \
    $chain [llength $walk] [distance $head [pin_centre "scan_in\[$chain\]"]] [distance $tail [pin_centre "scan_out\[$chain\]"]]]
}

# CHAINS THROUGH BLOCKS

# A chain that passes through a block joins the block's scan pins straight
# to the top's, where the netlist ties them off.
foreach {chain index block_chain} $through_chains {
  set inst [lindex [order_by_index [block_instances [lindex $scan_block 0]] [lindex $scan_block 1]] $index]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set input [$inst findITerm "scan_in\[$block_chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect $port_net
  } else {
    lassign [trace_driver [$input getNet] $input] driver load net
    if {$net ne $port_net} {
      if {![is_tie $driver]} {
        error "[$inst getName]/scan_in\[$block_chain\] is driven by logic other than a tie"
      }
      $load disconnect
      $load connect $port_net
    }
  }

  set output [$inst findITerm "scan_out\[$block_chain\]"]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_out_$block_chain"]
  }
  drive_port "scan_out\[$chain\]" [$output getNet]
  puts "scan: chain $chain passes through [$inst getName] chain $block_chain"
}

# Ties left without loads go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

global_connect
check_supplies
estimate_parasitics -placement
check_constrained
write_stage stitch
