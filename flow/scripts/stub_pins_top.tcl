read_db $::env(PIN_DB)
set block [ord::get_db_block]

# PIN LIST
# One line a pin shape in um, with the outline and the core area first, for the
# placeholder abstract of a partition whose own abstract is not written yet.
proc microns {values} {
  lmap value $values {format %.3f [ord::dbu_to_microns $value]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set output [open $::env(PINS_OUT) w]
puts $output "# Pins of [$block getName] from $::env(PIN_DB), written by flow/scripts/stub_pins_top.tcl"
puts $output "outline [microns [list [$die dx] [$die dy]]]"
puts $output "core [microns [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]"
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $output "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
      incr shapes
    }
  }
  if {$shapes == 0} {
    utl::error FLW 50 "[$bterm getName] of [$block getName] has no pin shape"
  }
  incr count
}
close $output
puts "stub_pins_top: [$block getName] [microns [list [$die dx] [$die dy]]], $count pins"
