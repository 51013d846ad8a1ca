# LIBRARIES
set block_lefs [list \
  $platform/lef/fakeram_32x46.lef \
  $platform/lef/fakeregfile_32x46.lef]
set block_libs [list \
  $platform/lib/NLDM/fakeram_32x46.lib \
  $platform/lib/NLDM/fakeregfile_32x46.lib]

# FLOORPLAN

# The outline is sized for 54% utilization on the final layout. An estimate
# of 26,000 cells at 0.12 um2, grown by 15% through scan, repair and the
# clock tree, gives 3,590 um2 of cells. With the seven macros (3 x 68.1 + 4 x 102.1 = 613 um2), the core
# needs (3,590 + 613) / 0.54 = 7,780 um2, which is 124.7 x 62.4 um at 2:1.
# The die is rounded to whole rows and sites around a margin of two rows.
set die_width 125.28
set die_height 62.64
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
set hold_margin 10

# ROUTING STAGE
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set own_chains {0 1 2 3}
set through_chains {}
