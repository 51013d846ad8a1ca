# FEED FILL STAGE
# A feed whose V3 stands off its V2 joins their M3 pads by a jog as wide as
# a wire, which leaves a gap narrower than the M3 spacing between the pads:
# a notch of the feed's own metal, against the kit's 18 nm M3 spacing. The
# feed stage's plan (build/LEVEL/feed/plan.tsv) is read again, each feed
# with a notch gets one M3 rectangle of its own net over its facing pads and
# the gap, and every other shape, cell and wire stays as the stage before
# left it. The patches are checked against the other nets' shapes before
# they are drawn, as the stage's refusal.
source flow/common/setup.tcl
source flow/common/vt_procs.tcl
source flow/common/feed_procs.tcl
set stage $::env(STAGE)
file mkdir $results/$stage
set patches $results/$stage/patches.tsv
exec $::env(PYTHON) scripts/eco/rail_feeds.py notches --def $results/$::env(FROM_STAGE)/$level.def \
  --tech-lef [lindex $::env(FEED_LEFS) 0] --lef {*}[lrange $::env(FEED_LEFS) 1 end] \
  --plan $::env(FEED_PLAN) --patches $patches >@ stdout 2>@ stderr

# START
report_scene_stage
set start [scene_slacks]

# DRAW
puts "feed fill: [draw_plan $patches M3] M3 patches drawn"

# RESULT
# The patches lie over the feeds' own pads and gaps, but they are timed
# again on the stage's own extraction, as the feeds were.
write_drawn_stage $stage $start "feed fill" patches
