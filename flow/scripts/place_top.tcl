source flow/common.tcl
source flow/scripts/partitions_top.tcl

load_top_stage 2_3_pdn.odb
set block [ord::get_db_block]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set east_band_left [expr {$die_right - 10.0}]

# PARTITION CLOCKS
# The trunk will bring each partition its clock earlier than the top's
# registers by the partition's own insertion, so the ideal clock starts that
# much early at its pin.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  set insertion [partition_insertion [[$inst getMaster] getName] slow]
  set_clock_latency [expr {-$insertion}] [get_pins [$inst getName]/clk]
}

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin in the band.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# DATA-ARRAY COMMANDS
# The command mux, its port registers and the logic that feeds only them go
# into the east band, beside the bus interface, where the data-array pins are.
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_array|da_|dr_)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict set members $inst 1
  }
}
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members $inst] || ![is_logic $master] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        incr outside
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![dict exists $members [$load getInst]]} {
            incr outside
          }
        }
      }
    }
    if {$loads && !$outside} {
      dict set members $inst 1
      set added 1
    }
  }
}
foreach inst $partitions {
  if {[[$inst getMaster] getName] eq "hca_bus_if"} {
    set bus_if_box [$inst getBBox]
  }
}
# Each keeps its height beside the bus interface and takes a place across the
# band in turn, which leaves the legalizer little to move.
set band_left [ord::microns_to_dbu $east_band_left]
set band_width [expr {[[$block getDieArea] xMax] - $band_left - [ord::microns_to_dbu 1.5]}]
set index 0
foreach inst [dict keys $members] {
  lassign [$inst getLocation] x y
  set y [expr {min(max($y, [$bus_if_box yMin]), [$bus_if_box yMax] - [[$inst getMaster] getHeight])}]
  if {$x < $band_left} {
    set x [expr {$band_left + ($index * 7919) % $band_width}]
  }
  $inst setLocation $x $y
  incr index
}
puts "place_top: [dict size $members] data-array command cells moved into the east band"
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

# The ideal clock can start early by one insertion only, so the fast corner's
# hold is read with the fast views' insertion.
foreach inst $partitions {
  set insertion [partition_insertion [[$inst getMaster] getName] fast]
  set_clock_latency [expr {-$insertion}] [get_pins [$inst getName]/clk]
}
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
set router_limit [ord::microns_to_dbu 312.0]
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
puts $report "router registers east of 312 um: $router_east"
puts $report "data-array command cells outside the east band: $command_out of [dict size $members]"
close $report
if {$inside} {
  utl::error FLW 20 "$inside cells lie under the partitions or the channels"
}

report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt
