source flow/common.tcl
source flow/scripts/partitions_top.tcl

load_top_stage 2_3_pdn.odb
set block [ord::get_db_block]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set east_band_left [expr {$die_right - 10.0}]

# PARTITION CLOCKS
# A view's arcs count from its clock pin through its own tree. With an ideal
# clock the timer takes the view's clock tree path off them, so the
# partitions' registers and the top's share one ideal edge, as the trunk
# will balance them, and no latency is set at the partition pins.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin in the band.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# DATA-ARRAY PORT REGISTERS
# The data-array port registers go into the east band, beside the bus
# interface, where the data-array pins are. The command queues and the mux
# stay where the placer puts them. The only ways from the banks to the east
# band run through the south band or the north band's strip above the bus
# interface, and a queue's entries would take many times the wires of its
# selected command there.
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(da_|dr_)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict set members $inst 1
  }
}
foreach inst $partitions {
  if {[[$inst getMaster] getName] eq "hca_bus_if"} {
    set bus_if_box [$inst getBBox]
  }
}
# Each keeps its height beside the bus interface and takes a place across the
# band in turn, which leaves the legalizer little to move. The band also holds
# the data-array port buffers, so the cells nearest to it move first, until
# they fill a set share of its area, and the rest stay where they were placed.
set band_left [ord::microns_to_dbu $east_band_left]
set band_width [expr {[[$block getDieArea] xMax] - $band_left - [ord::microns_to_dbu 1.5]}]
set band_area [expr {double($band_width) * ([$bus_if_box yMax] - [$bus_if_box yMin])}]
set budget [expr {$::env(TOP_PLACE_EAST_SHARE) * $band_area}]
set ordered [lsort -integer -decreasing -index 1 [lmap inst [dict keys $members] {list $inst [lindex [$inst getLocation] 0]}]]
set used 0.0
set index 0
foreach entry $ordered {
  set inst [lindex $entry 0]
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {$used > $budget} {
    break
  }
  lassign [$inst getLocation] x y
  set y [expr {min(max($y, [$bus_if_box yMin]), [$bus_if_box yMax] - [$master getHeight])}]
  if {$x < $band_left} {
    set x [expr {$band_left + ($index * 7919) % $band_width}]
  }
  $inst setLocation $x $y
  incr index
}
puts "place_top: $index of [dict size $members] data-array port registers moved into the east band"
detailed_placement
estimate_parasitics -placement
save_stage 3_1_global

# REPAIR
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place

# REPORT
# Setup at the slow corner and hold at the fast one, with ideal clocks before
# the tree. Paths into and out of the partitions use their timing views.
set report [open $build/3_place.rpt w]
set area [area_summary]
lassign [slvt_share] slvt total
puts $report [format "%s revision %s placed, mode %s" $level $::env(REVISION) $::SIGNOFF_MODE]
puts $report "partition views: $::env(PARTITION_LIBS_slow)"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] \
  [total_negative_slack -corner slow -max]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/3_place_setup.rpt

puts $report [format "hold WNS %.1f ps, TNS %.1f ps (fast, ideal clock)" [worst_slack -corner fast -min] \
  [total_negative_slack -corner fast -min]]
puts $report [format "top cells %d, cell area %.1f um2, taps %.1f um2, partitions %.1f um2, core %.1f um2" \
  [dict get $area count] [dict get $area cells] [dict get $area taps] [dict get $area macros] [dict get $area core]]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]

# Cells by band, and none under a keep-out
set keep_outs [lmap blockage [$block getBlockages] {$blockage getBBox}]
set bands {west 0 south 0 north 0 east 0 other 0}
set inside 0
set router_east 0
set command_out 0
set router_limit [ord::microns_to_dbu 288.0]
foreach inst [$block getInsts] {
  if {![is_logic [$inst getMaster]]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    if {[$box xMax] > [$keep_out xMin] && [$box xMin] < [$keep_out xMax] && [$box yMax] > [$keep_out yMin] && [$box yMin] < [$keep_out yMax]} {
      incr inside
    }
  }
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x y x1 y1
  if {$x < 16.0} {
    set band west
  } elseif {$x >= $east_band_left} {
    set band east
  } elseif {$y < 24.0} {
    set band south
  } elseif {$y >= 200.0} {
    set band north
  } else {
    set band other
  }
  dict incr bands $band
  if {[regexp {^g_(core|lookup)\[} [$inst getName]] && [$box xMax] > $router_limit} {
    incr router_east
  }
  if {[dict exists $members $inst] && $band ne "east"} {
    incr command_out
  }
}
puts $report "cells by band: $bands"
puts $report "cells under keep-outs: $inside"
puts $report "router registers east of 288 um: $router_east"
puts $report "data-array port registers outside the east band: $command_out of [dict size $members]"
close $report
if {$inside} {
  utl::error FLW 20 "$inside cells lie under the partitions or the channels"
}

report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt
