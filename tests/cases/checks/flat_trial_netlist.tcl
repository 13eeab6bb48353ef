# Writes SOURCE's netlist to TARGET without its supply-only cells, as sign-off writes layout/final.v.
read_db $::env(SOURCE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(TARGET)]
write_verilog -remove_cells $physical $::env(TARGET)
