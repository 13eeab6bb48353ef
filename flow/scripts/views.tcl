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
  # Every obstruction of the abstract is the block's bounding box, so a shape past the outline buries the
  # edge pins and the top's router finds no access to them (DRT-0073).
  set block [ord::get_db_block]
  set bbox [$block getBBox]
  set die [$block getDieArea]
  if {[$bbox xMin] < [$die xMin] || [$bbox yMin] < [$die yMin] || [$bbox xMax] > [$die xMax] || [$bbox yMax] > [$die yMax]} {
    utl::error FLW 60 [format "shapes reach %.3f %.3f %.3f %.3f, past the outline" [expr {[$bbox xMin] / 1000.0}] \
      [expr {[$bbox yMin] / 1000.0}] [expr {[$bbox xMax] / 1000.0}] [expr {[$bbox yMax] / 1000.0}]]
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
