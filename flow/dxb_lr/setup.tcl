# LIBRARIES
# The slice is grade 1's as released in release 1.5, read through its final
# views, which every stage of this level takes.
set slice_views build/dxb_slice/abstract
set slice_view dxb_slice

source flow/dxb/setup.tcl
source flow/common/feed_rows.tcl
set design dxb_lr

set block_lefs [list \
  $platform/lef/fakeram7_2048x39.lef \
  $slice_views/$slice_view.lef]

# The delay memory has one view, which serves every corner.
proc block_libs {corner} {
  return [list \
    $::platform/lib/NLDM/fakeram7_2048x39.lib \
    $::slice_views/${::slice_view}_$corner.lib]
}

# FLOORPLAN

# The memories' 166.6 um height sets the die's, with rows above and below
# them, and the slice block, the memory row and the egress strip its width.
set memory_margin 9.2
set memory_gap 12.0
set memory_channel 10.0
set egress_strip 9.6

# Feed rule from the first floorplan: every row ends at a strap pair, and the
# core straps stand at the slice's pitch of 2.7 um.
set feed_rule_rows 1
set core_strap_pitch 2.7

# CLOCK TREE
# A memory's clock buffer may move two straps further to fit beside it in a row
set memory_buffer_in_row 1
set tree_max_slew 40

# SCAN
set chain_ends_ungated 1

# THRESHOLD STAGES
# The threshold stages count the port budgets from the register that flat
# timing and the hand-off name (constraints/dxb_lr/port_reference.tcl), so
# that a pick at the mean cannot move between vt_swap and vt_final as it did
# on grade 2 (run r35).
if {$::env(STAGE) in {vt_swap vt_final}} {
  source constraints/dxb_lr/port_reference.tcl
}
# The cells between each composite output register and its pin go to SLVT
# before the swaps and keep it. Left to the swaps, some of those inverters,
# port buffers and hold buffers went to RVT and others stayed, and the
# clock-to-out spread across the bus, which the serializers absorb, grew
# from 30.9 to 68.7 ps at SS; kept at SLVT it is 51.1 ps, for 26 uW more of
# the top's leakage at SS (run r39).
set vt_fast_output_ports {m_axis_cmp_*}
