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
set stage $::env(STAGE)
file mkdir $results/$stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set patches $results/$stage/patches.tsv
exec $::env(PYTHON) scripts/eco/rail_feeds.py notches --def $results/$::env(FROM_STAGE)/$level.def \
  --tech-lef [lindex $::env(FEED_LEFS) 0] --lef {*}[lrange $::env(FEED_LEFS) 1 end] \
  --plan $::env(FEED_PLAN) --patches $patches >@ stdout 2>@ stderr

# START
report_scene_stage
set start [dict create]
foreach scene [sta::scenes] {
  dict set start [$scene name] [list [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]]
}

# DRAW
set count 0
set stream [open $patches]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] feed net_name kind name layer x1 y1 x2 y2
  if {$kind ne "wire" || $layer ne "M3"} {
    error "patch of feed $feed: only M3 rectangles are drawn here, not $kind $layer"
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  incr count
}
close $stream
puts "feed fill: $count M3 patches drawn"

# RESULT
# The patches lie over the feeds' own pads and gaps, but they are timed
# again on the stage's own extraction, as the feeds were, and may cost no
# scene more than a picosecond of setup or hold.
check_supplies
write_verilog $results/$stage/$level.v
write_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage/$level.spef
read_spef -name extracted $results/$stage/$level.spef
report_scene_stage
foreach scene [sta::scenes] {
  lassign [dict get $start [$scene name]] setup hold
  set now_setup [sta::worst_slack_scene $scene max]
  set now_hold [sta::worst_slack_scene $scene min]
  puts [format "feed fill timing %s: setup %.2f ps (start %.2f), hold %.2f ps (start %.2f)" [$scene name] \
    [expr {$now_setup * 1e12}] [expr {$setup * 1e12}] [expr {$now_hold * 1e12}] [expr {$hold * 1e12}]]
  if {$now_setup < $setup - 1e-12 || $now_hold < $hold - 1e-12} {
    error "the patches cost [$scene name] more than a picosecond"
  }
}
