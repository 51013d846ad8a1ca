source flow/common/setup.tcl
source flow/common/vt_procs.tcl
source flow/common/feed_procs.tcl
set stage $::env(STAGE)
file mkdir $results/$stage
set start_def $results/$::env(FROM_STAGE)/$level.def
set plan $results/$stage/plan.tsv
set feeds [list $::env(PYTHON) scripts/eco/rail_feeds.py]
set libraries [list --tech-lef [lindex $::env(FEED_LEFS) 0] --lef {*}[lrange $::env(FEED_LEFS) 1 end]]

# PLAN
# Each free end that the survey selected gets the first stack that breaks no
# spacing to a signal wire, pin, obstruction or the other supply, reaching a
# strap of its own net on M4. The plan is checked once more on its own, as
# the stage's refusal.
exec {*}$feeds plan --def $start_def {*}$libraries --ends $::env(FEED_ENDS) --plan $plan \
  --boxes $results/$stage/feed_boxes.tsv --report $results/$stage/feeds.tsv >@ stdout 2>@ stderr
exec {*}$feeds check --def $start_def {*}$libraries --plan $plan >@ stdout 2>@ stderr

# START
report_scene_stage
set start [scene_slacks]

# DRAW
puts "feeds: [draw_plan $plan] drawn"

# RESULT
write_drawn_stage $stage $start feed feeds
