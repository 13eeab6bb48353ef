# Turns the tag bank's first SRAM to R0, so that its pins face the die edge.
read_db $::env(SOURCE)
set inst [lindex [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}] 0]
$inst setPlacementStatus PLACED
$inst setOrient R0
write_db $::env(TARGET)
