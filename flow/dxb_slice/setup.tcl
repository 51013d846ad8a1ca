# LIBRARIES
set block_lefs [list \
  $platform/lef/fakeram_32x46.lef \
  $platform/lef/fakeregfile_32x46.lef]

# The memories have one view, which serves every corner.
proc block_libs {corner} {
  return [list \
    $::platform/lib/NLDM/fakeram_32x46.lib \
    $::platform/lib/NLDM/fakeregfile_32x46.lib]
}

# FLOORPLAN

# The outline is sized for 54% utilization on the final layout. Synthesis
# gives 2,966 um2 of standard cells, and scan flops, repair, the clock tree
# and hold buffers add about 15% by the final layout, to 3,411 um2. With the
# seven macros (3 x 68.1 + 4 x 102.1 = 613 um2) and the taps (35 um2) the
# core needs 4,059 / 0.54 = 7,517 um2, which is 123.1 x 61.0 um in whole
# sites and rows. A margin of two rows around it makes a 2:1 die.
set die_width 124.2
set die_height 62.1
set core_margin 0.54

# Pin channels beside the memories, each shared by two facing pin edges.
set macro_channel 14.04
set macro_halo 1.08

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# CLOCK TREE
set memory_clock_buffer BUFx12f_ASAP7_75t_R
set setup_margin 10
set hold_margin 10

# ROUTING STAGE
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set own_chains {0 1 2 3}
set through_chains {}
