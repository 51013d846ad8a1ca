source flow/common/setup.tcl

# SCAN FLOP SWAP

# Each DFFHQN becomes the SDFH of the same drive and threshold, and each
# DFFLQN the SDFL, with scan enable on the scan_en port. Scan inputs stay open
# until the chains are stitched by location after global placement. Any
# other register, but for the reset synchronizer's, stops the flow, since
# the library has no scan twin for it. The pin counts differ, so each flop is
# made anew under its own name rather than swapped in place.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> edge suffix]} {
    set scan_master [[ord::get_db] findMaster SDF$edge$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan twin SDF$edge$suffix for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan]
      [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    if {[string match DFFASRHQN* $master] && [string match *u_reset_sync* [$inst getName]]} {
      continue
    }
    puts "scan: [$inst getName] ($master) has no scan twin"
    incr faults
  }
}
if {$faults > 0} {
  error "$faults registers can't join a scan chain"
}
puts "scan: $swapped registers swapped to scan flops"

global_connect
check_supplies
write_stage swap
