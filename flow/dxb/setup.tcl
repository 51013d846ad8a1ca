# LIBRARIES
# The released stages read the released slice's views, and the rest the
# new ones. A speed grade's top names its own slice's views before it reads
# these settings.
if {![info exists slice_views]} {
  if {[info exists ::env(SLICE_VIEWS)]} {
    set slice_views $::env(SLICE_VIEWS)
  } else {
    set slice_views build/dxb_slice/abstract
  }
  set slice_view dxb_slice
}
set block_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $slice_views/$slice_view.lef]

# The delay memory has one view, which serves every corner.
proc block_libs {corner} {
  return [list \
    $::platform/lib/NLDM/fakeram_256x64.lib \
    $::slice_views/${::slice_view}_$corner.lib]
}

# FLOORPLAN

# The slices stand in two rows with the top's band between them. Two 125 um
# slices and three channels of about 11.5 um give about 285 x 190 um at
# 1.5:1. The floorplan takes the width from the slice's view and the widest
# channels, up to the 12 um limit, at which every bump pad lies inside the
# outline. The band then holds the 42 um delay memories with about 10 um of
# rows above and below them.
set outline_ratio 1.5
set channel_limit 12.0
set edge_gap 1.08
set core_margin 1.08
set slice_halo 1.08

# Process and thermal monitor, centred a third of the way in from the west
# edge at mid-height.
set monitor_size 24.0

# Delay memories face each other in pairs across a pin channel.
set memory_channel 8.1
set memory_halo 1.08

# Bumps: a checkerboard of VDD and VSS with 20 um pads on a 50 um grid.
set bump_pitch 50.0
set bump_pad 20.0

# Core grid: a VSS and a VDD strap on M5 and M6 each pitch
set core_strap_pitch 5.4
set core_strap_offset 1.0
set core_strap_width 0.12
set core_strap_spacing 0.072
# The released floorplans predate the feed rule and keep their rows
set feed_rule_rows 0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M4 M5}

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# CLOCK TREE
set memory_clock_buffer BUFx12f_ASAP7_75t_R
set tree_max_slew 50
set setup_margin 10
set hold_margin 10
# The released trees place each memory's clock buffer on the nearest strap
set memory_buffer_in_row 0

# ROUTING STAGE
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
# The released chains end on the flop nearest each scan output
set chain_ends_ungated 0

# Chain 4s+c passes through chain c of slice s; chains 16 to 19 hold the
# top's own flops.
set own_chains {16 17 18 19}
set scan_block {dxb_slice slice}
set through_chains {}
for {set slice 0} {$slice < 4} {incr slice} {
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend through_chains [expr {4 * $slice + $chain}] $slice $chain
  }
}
