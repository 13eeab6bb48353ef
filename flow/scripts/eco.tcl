source flow/common.tcl

set ::clock_tree_built 1
load_stage 5_2_clock.odb
set db [ord::get_db]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_2_eco_start.spef
}
set start_setup [worst_slack -corner slow -max]
set start_hold [worst_slack -corner fast -min]

# THRESHOLD SWAPS
# The three thresholds share one footprint, so a swap moves no cell and changes no wire, and the
# extracted parasitics stay valid. The resizer's own repair on a routed database stopped at RSZ-0074
# or crashed in swapMaster on this kit.
proc is_register {name} {
  return [expr {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]}]
}

# Cells of a path from its endpoint back to its launching register, which ends the list. Walking
# backwards, a cell's output pin comes first, and it is kept with the cell.
proc path_cells {path_end} {
  set cells {}
  set seen {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    lappend cells [list $inst $pin]
    if {[is_register [[$inst getMaster] getName]] && [llength $cells] > 1} {
      break
    }
  }
  return [lrange $cells 1 end]
}

proc swap_threshold {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name _ASAP7_75t_$to target]} {
    return 0
  }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  puts $::swap_list [list [$inst getName] $target]
  return 1
}
set swap_list [open $build/5_2_eco_swaps.txt w]

# A swap rebuilds the cell's timing vertices, so each round reads all its paths before it swaps.

# Setup: logic cells on paths under the margin move to SLVT
set setup_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach cell [path_cells $path_end] {
      set inst [lindex $cell 0]
      if {![is_register [[$inst getMaster] getName]]} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  set count 0
  foreach inst [dict values $chosen] {
    incr count [swap_threshold $inst L SL]
    incr count [swap_threshold $inst R SL]
  }
  incr setup_swaps $count
  puts "eco: setup round $round, $count cells to SLVT, setup WNS [worst_slack -corner slow -max]"
  if {$count == 0} {
    break
  }
}

# Slew: drivers of pins whose slow-corner slew passes ECO_SLEW_LIMIT move to SLVT, registers too. Scan
# connections from SDFHx1 outputs to far SI pins were the ones left after routing.
set slew_swaps 0
set locked {}
set chosen {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_SLEW_LIMIT)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      dict set chosen [[$driver getInst] getName] [$driver getInst]
    }
  }
}
foreach inst [dict values $chosen] {
  if {[swap_threshold $inst L SL] || [swap_threshold $inst R SL]} {
    incr slew_swaps
  }
  dict set locked [$inst getName] 1
}
puts "eco: $slew_swaps drivers of slow pins to SLVT"

# Hold: cells on paths under the margin, the launching register included, move one threshold slower
# where their own setup slack keeps the setup margin with room to spare
set hold_swaps 0
for {set round 0} {$round < 10} {incr round} {
  # Setup slacks are read once every path is listed, since that search frees the hold paths.
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend paths [path_cells $path_end]
  }
  set chosen {}
  foreach path $paths {
    foreach cell $path {
      lassign $cell inst pin
      set name [[$inst getMaster] getName]
      if {[dict exists $locked [$inst getName]]} {
        continue
      }
      if {[get_property $pin slack_max] >= $::env(ECO_HOLD_SETUP_KEEP) && ![string match *_ASAP7_75t_R $name]} {
        dict set chosen [$inst getName] $inst
        break
      }
    }
  }
  set count 0
  foreach inst [dict values $chosen] {
    if {[swap_threshold $inst SL L] || [swap_threshold $inst L R]} {
      incr count
    }
  }
  incr hold_swaps $count
  puts "eco: hold round $round, $count cells one threshold slower, hold WNS [worst_slack -corner fast -min]"
  if {$count == 0} {
    break
  }
}
set swapped [expr {$setup_swaps + $hold_swaps}]

close $swap_list

# A swap can leave the nets around it without parasitics in this session, so they are read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_2_eco_start.spef
}
set end_setup [worst_slack -corner slow -max]
set end_hold [worst_slack -corner fast -min]

# REPORT
set report [open $build/5_2_eco.rpt w]
puts $report [format "extracted before: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $start_setup $start_hold]
puts $report [format "after %d setup, %d slew and %d hold threshold swaps: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  $setup_swaps $slew_swaps $hold_swaps $end_setup [total_negative_slack -corner slow -max] $end_hold]
lassign [slvt_share] slvt total
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
close $report
