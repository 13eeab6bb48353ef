# Moves one west pin of the bus interface two M4 tracks north of where revision A has it.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm {bq_valid[0]}] getBPins] 0] getBoxes] 0]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2 + 96}]]
place_pin -pin_name {bq_valid[0]} -layer M4 -location [list $x $y] \
  -pin_size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]] -force_to_die_boundary
write_db $::env(TARGET)
