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
# gives 2,966 um2 of standard cells. The first full pass ended with 4,177 um2
# of cells, taps and macros on a core of 7,513 um2 (55.6%), because scan,
# port buffers, the clock tree and hold buffers added 19% to the standard
# cells, not the 15% first assumed. At 54% the core needs 7,735 um2, which is
# 125.28 x 62.10 um in whole sites and rows. A margin of two rows around it
# makes a 2:1 die of 126.36 x 63.18 um, at 53.7%.
set die_width 126.36
set die_height 63.18
set core_margin 0.54

# Pin channels beside the memories, each shared by two facing pin edges.
set macro_channel 14.04
set macro_halo 1.08

# Core grid: a VSS and a VDD strap on M5 and M6 each pitch
set core_strap_pitch 2.7
set core_strap_offset 1.0
set core_strap_width 0.12
set core_strap_spacing 0.072
# The released floorplans predate the feed rule and keep their rows
set feed_rule_rows 0

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# CLOCK TREE
# A register file's two clock pins take 50 fF on one buffer, which a BUFx12f
# drove at 76 ps at SS.
set memory_clock_buffer BUFx24_ASAP7_75t_R
set tree_max_slew 40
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
set own_chains {0 1 2 3}
set through_chains {}
