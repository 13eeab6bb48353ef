source flow/common.tcl

# Each corner's view is written in a session of its own, since with several corners loaded every view
# would get the slow clock-to-output. The driving cell stays out, or it would be counted into every arc.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::writing_views 1
load_stage 6_final.odb $corner
read_spef -corner $corner $build/6_final.spef

file mkdir $build/views
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
