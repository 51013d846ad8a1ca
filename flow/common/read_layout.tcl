set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# BOXES
# A line of the drawing script's box list: the kind and the box in um.
proc put_box {channel kind box units} {
  puts $channel "$kind [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}

# Each cluster outlined 2 um around its cells, from a dict of the cells'
# corners in database units.
proc put_cluster_outlines {channel clusters units} {
  dict for {cluster corners} $clusters {
    set xs [concat [lmap {x0 y0 x1 y1} $corners {set x0}] [lmap {x0 y0 x1 y1} $corners {set x1}]]
    set ys [concat [lmap {x0 y0 x1 y1} $corners {set y0}] [lmap {x0 y0 x1 y1} $corners {set y1}]]
    puts $channel [format "cluster %.3f %.3f %.3f %.3f" \
      [expr {[tcl::mathfunc::min {*}$xs] / $units - 2}] [expr {[tcl::mathfunc::min {*}$ys] / $units - 2}] \
      [expr {[tcl::mathfunc::max {*}$xs] / $units + 2}] [expr {[tcl::mathfunc::max {*}$ys] / $units + 2}]]
  }
}
