source flow/common.tcl

read_db $build/$::env(IMAGE_STAGE).odb
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# One box a line: kind and corners in um.
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set file [open $build/$::env(IMAGE_STAGE).boxes w]
puts $file [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $file [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file [box_line pin $box]
    }
  }
}
close $file
