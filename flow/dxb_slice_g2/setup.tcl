source flow/dxb_slice/setup.tcl
source flow/common/feed_rows.tcl
set design dxb_slice

# FLOORPLAN

# Synthesis for 833 ps gives 3,039.8 um2 of standard cells, 2.5% over grade
# 1's. Grade 1's cells grew 19% by the final layout; with 3 points more for
# the tighter clock and 648 um2 of macros and taps, 54% needs a core of about
# 8,070 um2. 235 rows of 2,370 sites make a 2:1 die of 129.06 x 64.53 um.
set die_width 129.06
set die_height 64.53

# Feed rule: every row ends at a strap pair. At grade 1's pitch of 2.7 um,
# clock buffers midway between two pairs read up to 1.08 mV along their
# rails at 1.2 GHz (run r32), and the drop beside such a buffer grows with
# the distance to its nearest feed, so the straps stand every 2.16 um.
set feed_rule_rows 1
set core_strap_pitch 2.16

# CLOCK TREE
# A memory's clock buffer may move two straps further to fit beside it in a row
set memory_buffer_in_row 1

# SCAN
# Chains end on an ungated flop: at 416.7 ps for the test pins in func, a
# chain end behind a clock gate, 42 ps after the mean arrival, left
# scan_out[0] at -19.6 ps in flat timing (run r32).
set chain_ends_ungated 1

# THRESHOLD STAGES
# Before the swaps, the buffers between each scan output and its chain's
# last flop go to SLVT. Slice 1's chains reach the top's south test pins
# through about 160 ps of the top's wire, and in flat timing against the
# top's reference register scan_out[6] read +6.2 ps at SS in func; the two
# buffers of each chain at SLVT take the worst scan output to +26.1 ps
# (run r35).
set vt_fast_output_ports {scan_out*}
