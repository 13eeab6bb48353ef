# Writes a copy of SOURCE as TARGET with every LVT and RVT cell swapped to its SLVT twin.
read_db $::env(SOURCE)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(TARGET)
