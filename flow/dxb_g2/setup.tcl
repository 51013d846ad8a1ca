# LIBRARIES
# The grade 2 slice's views before its threshold swaps, kept in a folder of
# their own, for every stage through spare_final and whatever reads those
# stages; the top's threshold stages, and all that reads them, take the
# swapped slice's views as release 2.0 gave them, and the top's bist stage,
# and all that reads it, the views of the slice's bist stage.
set stages {}
foreach name {STAGE FROM_STAGE} {
  if {[info exists ::env($name)]} {
    lappend stages $::env($name)
  }
}
if {"bist" in $stages} {
  set slice_views build/dxb_slice_g2/abstract
} elseif {"vt_swap" in $stages || "vt_final" in $stages} {
  set slice_views build/dxb_slice_g2/release_2.0
} else {
  set slice_views build/dxb_slice_g2/preswap
}
set slice_view dxb_slice_g2

source flow/dxb/setup.tcl
source flow/common/feed_rows.tcl
set design dxb

# FLOORPLAN

# Feed rule: every row ends at a strap pair, and the core straps stand at
# grade 1's slice pitch of 2.7 um. At 5.4 um, grade 1's worst rail pieces read
# 1.20 mV between two feeds at 1.0625 GHz, which would be about 1.36 mV at
# 1.2 GHz.
set feed_rule_rows 1
set core_strap_pitch 2.7

# CLOCK TREE
# A memory's clock buffer may move two straps further to fit beside it in a row
set memory_buffer_in_row 1
# The memory clock buffers join nets one level above the leaves, and at 50
# ps one of them reached 60.3 ps at SS (run r32), so the top's tree aims 20
# ps under the limit, as the slice's does.
set tree_max_slew 40

# SCAN
# Chains end on an ungated flop: at 416.7 ps for the test pins in func, a
# chain end behind a clock gate, 42 ps after the mean arrival, left
# scan_out[0] at -19.6 ps in flat timing (run r32).
set chain_ends_ungated 1

# THRESHOLD STAGES
# Before the swaps, the driver of a clock net over 50 ps steps down a
# threshold: the net from clkbuf_leaf_20 to delay memories 6 and 7's clock
# buffers, 40 um east, read 58.5 ps at SS, and LVT takes it to 49.6 ps
# without a new wire (run r35).
set vt_clock_slew_target 50

# The threshold stages count the port budgets from the register that flat
# timing and the hand-off name. A pick at the mean moved between vt_swap and
# vt_final to a register that shares 22 ps less of the clock path with the
# composite outputs' registers, and 270 port cells fell under their margin
# at vt_final (run r35).
if {$::env(STAGE) in {vt_swap vt_final}} {
  source constraints/dxb_g2/port_reference.tcl
}
