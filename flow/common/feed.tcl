source flow/common/setup.tcl
source flow/common/vt_procs.tcl
set stage $::env(STAGE)
file mkdir $results/$stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
set start [dict create]
foreach scene [sta::scenes] {
  dict set start [$scene name] [list [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]]
}

# DRAW
set wires [dict create]
set stream [open $plan]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] feed net_name kind name layer x1 y1 x2 y2
  if {![dict exists $wires $feed]} {
    dict set wires $feed [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  }
  set wire [dict get $wires $feed]
  if {$kind eq "via"} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [$tech findVia $name]
    }
    if {$via eq "NULL"} {
      error "the via $name is not defined"
    }
    odb::dbSBox_create $wire $via $x1 $y1 STRIPE
  } else {
    odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }
}
close $stream
puts "feeds: [dict size $wires] drawn"

# RESULT
# The new shapes couple to the signal wires near them, so every scene is
# timed again on the stage's own extraction and may lose no more than a
# picosecond of setup or hold.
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
  puts [format "feed timing %s: setup %.2f ps (start %.2f), hold %.2f ps (start %.2f)" [$scene name] \
    [expr {$now_setup * 1e12}] [expr {$setup * 1e12}] [expr {$now_hold * 1e12}] [expr {$hold * 1e12}]]
  if {$now_setup < $setup - 1e-12 || $now_hold < $hold - 1e-12} {
    error "the feeds cost [$scene name] more than a picosecond"
  }
}
