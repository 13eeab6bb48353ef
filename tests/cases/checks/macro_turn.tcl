# Turns a level's first SRAM to MACRO_ORIENT (R0 where unset), so that its pins face away from the
# floorplan's side: for the tag bank, the die edge; for revision B of the bus interface (MX), neither
# of its staggered RAMs' orientations.
read_db $::env(SOURCE)
set inst [lindex [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}] 0]
set orient [expr {[info exists ::env(MACRO_ORIENT)] ? $::env(MACRO_ORIENT) : "R0"}]
$inst setPlacementStatus PLACED
$inst setOrient $orient
puts "macro_turn: [$inst getName] turned to $orient"
write_db $::env(TARGET)
