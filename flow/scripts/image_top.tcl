read_db $::env(BUILD_DIR)/3_place.odb

# Partitions and the density of the top's placed cells, about 1100 pixels wide.
# Standard cells are too small to draw one by one at this scale.
set die [[ord::get_db_block] getDieArea]
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $box -resolution [expr {[lindex $box 2] / 1100.0}] $::env(BUILD_DIR)/floorplan.png
