# The placed database by default, or the stage that TOP_IMAGE_STAGE names, as STAGE.png
set stage 3_place
set image floorplan.png
set width 1100.0
if {[info exists ::env(TOP_IMAGE_STAGE)]} {
  set stage $::env(TOP_IMAGE_STAGE)
  set image $stage.png
  set width 640.0
}
read_db $::env(BUILD_DIR)/$stage.odb

# Partitions and the density of the top's placed cells.
# Standard cells are too small to draw one by one at this scale.
set die [[ord::get_db_block] getDieArea]
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $box -resolution [expr {[lindex $box 2] / $width}] $::env(BUILD_DIR)/$image
