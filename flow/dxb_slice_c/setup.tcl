source flow/dxb_slice/setup.tcl
source flow/common/feed_rows.tcl
set design dxb_slice

# FLOORPLAN

# DXB-C's slice holds 70% utilization on its final layout before decap and
# fill. Grade 1's final slice has 4,177 um2 of cells, taps and macros, so the
# core needs about 5,967 um2 at 70%. 201 rows of 2,030 sites make a core of
# 109.62 x 54.27 um (5,949 um2, 70.2%), and the margin of two rows gives a
# 2:1 die of 110.70 x 55.35 um.
set die_width 110.70
set die_height 55.35

# Feed rule: every row ends at a strap pair, at grade 2's slice pitch. Row
# fill rises from 51.6% to about 70%, so the rails carry 1.35 times grade
# 1's current per micron, which at 2.7 um would put the worst pieces at
# about 1.2 to 1.3 mV.
set feed_rule_rows 1
set core_strap_pitch 2.16

# PLACEMENT
# The density follows the rows left after trimming (flow/dxb_slice_c/global_place.tcl)
set place_density_headroom 0.10

# CLOCK TREE
# A memory's clock buffer may move two straps further to fit beside it in a row
set memory_buffer_in_row 1

# SCAN
# Chains end on an ungated flop, as on grade 2, so that no chain end sits
# behind a clock gate late in the tree
set chain_ends_ungated 1
