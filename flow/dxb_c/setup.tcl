# LIBRARIES
# The DXB-C slice's own views
set slice_views build/dxb_slice_c/abstract
set slice_view dxb_slice_c

source flow/dxb/setup.tcl
source flow/common/feed_rows.tcl
set design dxb

# FLOORPLAN

# The outline stops rather than shrink a channel or the band under the
# plan's figures, taken at a 110.70 x 55.35 um slice: 11.88 um channels and a
# 60.75 um band. The slices stand flush on the north and south edges, which
# gives the band 2.16 um more than grade 1's edge gap would.
set channel_least 11.88
set band_least 60.75
set edge_gap 0.0

# Delay memories 0 and 1 stand west of the monitor and the other six east of
# it, each facing pair sharing a pin channel of 8.1 um with no rows in it.
# With all eight east, the four channels came to 5.7 um and the floorplan
# trial's global route overflowed on 34 gcell edges in the strips beside
# them (run r42). What the east group leaves is shared equally between the
# gap between its groups and the band's east end, as on grade 1.
set memory_arrangement west_pair
set memory_channel_least 8.1
set memory_gap_share 0.5

# Feed rule: every row ends at a strap pair, and the core straps stand at
# 2.7 um as on grade 2's top. At grade 1's 5.4 um, 13 rail pieces of release
# 1.5's top read over 1 mV between two feeds, and DXB-C packs the same cells
# into less row area.
set feed_rule_rows 1
set core_strap_pitch 2.7

# PLACEMENT
# The density follows the rows left after trimming (flow/dxb_slice_c/global_place.tcl)
set place_density_headroom 0.10

# CLOCK TREE
# A memory's clock buffer may move two straps further to fit beside it in a row
set memory_buffer_in_row 1
# The memory clock buffers join nets one level above the leaves, so the
# tree aims 20 ps under the limit, as on grade 2's top
set tree_max_slew 40

# SCAN
# Chains end on an ungated flop, as on grade 2
set chain_ends_ungated 1
