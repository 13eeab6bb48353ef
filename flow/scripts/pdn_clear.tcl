source flow/common.tcl

# PIN-ACCESS CLEARANCE IN FRONT OF THE SRAMS' PIN EDGES
# Every M5 strap drops a via stack (M2 to M5, with M3 and M4 landing pads) onto each rail it crosses. Where a
# strap pair runs within a halo of an SRAM's pin edge, those stacks stand in front of the pin edge's corner,
# and the read-data nets of the lowest pins, which all turn towards the logic there, have to pass between
# their M3 pads. In revision B's staggered floorplan the fill RAM's last detailed-route violations (run P46,
# to iteration 30) were all there: two read-data nets on M3 beside the pads of the straps 0.8 and 6 um west
# of the pin edge, and a short between two read-data nets on the first free track beside them.
#
# This step removes the stacks (VIA23, VIA34, VIA45 and the M3 and M4 pads) whose centre lies within
# PDN_PIN_CLEAR um of a pin edge, over the pin edge's length and PDN_PIN_CLEAR_END um past each end. The M5
# straps and their M6 vias stay, and the rails there are fed by the stacks of the straps beyond the region.
read_db $build/2_3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear [expr {round($::env(PDN_PIN_CLEAR) * $dbu)}]
set clear_end [expr {round($::env(PDN_PIN_CLEAR_END) * $dbu)}]

# The side of each SRAM on which its signal pins lie.
set regions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bb [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$bb xMin]} { dict incr sides west }
    if {[$pin xMax] == [$bb xMax]} { dict incr sides east }
    if {[$pin yMin] == [$bb yMin]} { dict incr sides south }
    if {[$pin yMax] == [$bb yMax]} { dict incr sides north }
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
  if {[dict get $sides $side] == 0} {
    utl::error FLW 70 "[$inst getName]: no signal pin on its outline"
  }
  switch $side {
    west  { set region [list [expr {[$bb xMin] - $clear}] [expr {[$bb yMin] - $clear_end}] [$bb xMin] [expr {[$bb yMax] + $clear_end}]] }
    east  { set region [list [$bb xMax] [expr {[$bb yMin] - $clear_end}] [expr {[$bb xMax] + $clear}] [expr {[$bb yMax] + $clear_end}]] }
    south { set region [list [expr {[$bb xMin] - $clear_end}] [expr {[$bb yMin] - $clear}] [expr {[$bb xMax] + $clear_end}] [$bb yMin]] }
    north { set region [list [expr {[$bb xMin] - $clear_end}] [$bb yMax] [expr {[$bb xMax] + $clear_end}] [expr {[$bb yMax] + $clear}]] }
  }
  lappend regions [$inst getName] $side $region
}

proc stack_layer {box} {
  # The lower layer of a via, or the layer of a wire, by name.
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

set report [open $build/2_3_pdn_clear.txt w]
set total 0
foreach {name side region} $regions {
  lassign $region x0 y0 x1 y1
  set removed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [stack_layer $box]
        # Vias from M2, M3 and M4 (VIA23, VIA34, VIA45) and the M3 and M4 pads; the core grid has no M3 or
        # M4 stripes, and the SRAMs' own M4 bars are pins, not special wires.
        if {[$box isVia] ? $layer ni {M2 M3 M4} : $layer ni {M3 M4}} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} {
          continue
        }
        set key [expr {[$box isVia] ? "via on $layer" : $layer}]
        dict incr removed "[$net getName] $key"
        odb::dbSBox_destroy $box
        incr total
      }
    }
  }
  puts $report [format "%s: pin edge %s, region %.3f %.3f %.3f %.3f um" $name $side \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  dict for {key count} $removed {
    puts $report "  $key: $count removed"
  }
}
puts $report "$total shapes removed"
close $report
if {$total == 0} {
  utl::error FLW 71 "PDN_PIN_CLEAR is set and no via stack lay in front of a pin edge"
}
puts "pdn_clear: $total shapes removed, see $build/2_3_pdn_clear.txt"

save_stage 2_3_pdn
