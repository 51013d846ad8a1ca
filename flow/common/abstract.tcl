source flow/common/setup.tcl
read_stage_parasitics $::env(FROM_STAGE)
check_constrained

# VIEWS
set directory $::env(VIEW_DIR)
file mkdir $directory
write_timing_model -library_name ${level}_$corner -cell_name $design $directory/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $directory/$level.lef
}
