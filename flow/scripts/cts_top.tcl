source flow/common.tcl
source flow/scripts/partitions_top.tcl
source /opt/signoff/sdc.tcl

load_top_stage 3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc center_of {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BANDS (um)
set west_band_right 16.0
set south_band_top 24.0
set north_band_bottom 200.0
set east_band_left [expr {$die_right - 10.0}]
set band_pitch 76.0

# Taps serve one stretch of a band each: the west band in four, the east
# band in three, the south band one bank pitch at a time and the north band,
# where the core router's registers crowd, half a bank pitch at a time.
proc tap_of {x y} {
  global west_band_right south_band_top north_band_bottom east_band_left band_pitch
  if {$x < $west_band_right} {
    return [list west [expr {min(3, int($y / 55.0))}]]
  } elseif {$y < $south_band_top} {
    return [list south [expr {max(0, int(($x - $west_band_right) / $band_pitch))}]]
  } elseif {$y >= $north_band_bottom} {
    return [list north [format %02d [expr {max(0, int(2 * ($x - $west_band_right) / $band_pitch))}]]]
  } else {
    return [list east [expr {min(2, int(($y - $south_band_top) / 60.0))}]]
  }
}

# SINKS
# Every sink leaves the clock net. Partition clock pins are fed by branches of
# the trunk, and the top's registers and the clk_axi gate by band taps.
set branches {}
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set instance [$iterm getInst]
  if {[[$instance getMaster] isBlock]} {
    lassign [center_of [$iterm getBBox]] x y
    lappend branches [list $iterm $x $y]
  } else {
    lassign [center_of [$instance getBBox]] x y
    dict lappend tap_sinks [tap_of $x $y] [list $iterm $x $y]
  }
  $iterm disconnect
}
if {[llength $branches] != 5} {
  utl::error FLW 40 "clk reaches [llength $branches] partitions, not 5"
}
set branches [lsort -real -index 1 $branches]

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# TRUNK
# Repeaters take clk from its pin at the SW corner east along the middle of
# the south band to the middle of the die. From there a binary tree of equal
# arms spreads it back to eight nodes evenly spaced along the band, so every
# node is reached through the same buffers and the same wire length. Each
# partition clock pin and each band tap is fed from the node nearest to it,
# and north taps are reached straight over the partition on M7.
set trunk_master [$db findMaster $::env(TOP_CTS_TRUNK_BUFFER)]
lassign [center_of [$clock_port getBBox]] root_x root_y
set trunk_y 12.0
set feed [add_buffer $trunk_master clock_root [expr {$root_x + 2.0}] 4.0 $clock_net]

set middle [expr {$die_right / 2.0}]
set repeaters [expr {int(ceil(($middle - $root_x) / $::env(TOP_CTS_TRUNK_PITCH))) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$root_x + ($middle - $root_x) * $index / ($repeaters + 1)}]
  set feed [add_buffer $trunk_master clock_express_$index $x $trunk_y $feed]
}

set parent_of {}
set level_nodes [list [list $middle [add_buffer $trunk_master clock_trunk_0_0 $middle $trunk_y $feed]]]
set arm [expr {$die_right / 4.0}]
for {set depth 1} {$depth <= 3} {incr depth} {
  set next {}
  set index 0
  foreach node $level_nodes {
    lassign $node x net
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $arm}]
      set child [add_buffer $trunk_master clock_trunk_${depth}_$index $child_x $trunk_y $net]
      dict set parent_of [$child getName] $net
      lappend next [list $child_x $child]
      incr index
    }
  }
  set level_nodes $next
  set arm [expr {$arm / 2.0}]
}
set nodes $level_nodes

proc nearest_node {x} {
  global nodes
  lindex [lsort -real -index 0 [lmap node $nodes {list [expr {abs([lindex $node 0] - $x)}] [lindex $node 1]}]] 0 1
}

set branch_inputs {}
foreach branch $branches {
  lassign $branch pin x y
  $pin connect [nearest_node $x]
  lappend branch_inputs $pin
}

# TAPS
# Each tap stands at the middle of its sinks, kept inside its band.
proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

set tap_nets {}
set tap_inputs {}
set tap_names {}
set tap_of_instance {}
set tap_master [$db findMaster $::env(TOP_CTS_TAP_BUFFER)]
foreach key [lsort [dict keys $tap_sinks]] {
  set members [dict get $tap_sinks $key]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  lassign $key band index
  switch $band {
    west {
      set x [clamp $x 1.0 [expr {$west_band_right - 2.0}]]
      set feed [nearest_node $x]
    }
    south {
      set y [clamp $y 2.0 [expr {$south_band_top - 2.0}]]
      set feed [nearest_node $x]
    }
    north {
      set y [clamp $y [expr {$north_band_bottom + 1.0}] [expr {$die_top - 2.0}]]
      set feed [nearest_node $x]
    }
    east {
      set x [clamp $x [expr {$east_band_left + 1.0}] [expr {$die_right - 2.0}]]
      set feed [nearest_node $x]
    }
  }
  set name clock_tap_${band}_$index
  set net [add_buffer $tap_master $name $x $y $feed]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm connect $net
    dict set tap_of_instance [[$iterm getInst] getName] $name
  }
  lappend tap_nets [$net getName]
  lappend tap_inputs [[$block findInst $name] findITerm A]
  lappend tap_names $name
  puts [format "cts_top: %s at (%.1f, %.1f), %d sinks" $name $x $y [llength $members]]
}

# The clk_axi gate's own registers get a tree under its output.
set gate [lindex [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
set gate_input [$gate findITerm CLK]
set gated_net [[$gate findITerm GCLK] getNet]
lappend tap_nets [$gated_net getName]
detailed_placement

# TREES BELOW THE TAPS
# Only the tap nets get trees, so the trunk and the branches stay as placed.
repair_clock_inverters
clock_tree_synthesis -clk_nets $tap_nets -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -obstruction_aware -apply_ndr none
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# In ps at one corner: the mean over each tap's registers on clk and over the
# clk_axi registers, and each partition's registers at the middle of its own
# tree's span.
proc arrivals_by_side {corner} {
  global tap_names tap_of_instance
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums {}
  dict for {pin corners} [dict get $latencies clk] {
    set instance [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $tap_of_instance $instance]} {
      dict lappend sums [dict get $tap_of_instance $instance] [dict get $corners $corner]
    }
  }
  set result {}
  foreach name $tap_names {
    if {![dict exists $sums $name]} {
      lappend result ""
      continue
    }
    set times [dict get $sums $name]
    lappend result [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $result
}

proc clock_mean {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners $corner]
  }
  expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}
}

proc pin_arrival {iterm corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {1e12 * [dict get $times clk $corner]}
}

proc partition_middle {branch corner} {
  set iterm [lindex $branch 0]
  set master [[[$iterm getInst] getMaster] getName]
  expr {[pin_arrival $iterm $corner] + ([partition_insertion $master $corner min] + [partition_insertion $master $corner max]) / 2.0}
}

proc measure_all {} {
  global branches
  concat [arrivals_by_side slow] [clock_mean clk_axi slow] [lmap branch $branches {partition_middle $branch slow}]
}

# Delay buffers go in series in front of a load pin, next to it.
set delay_cell $::env(TOP_CTS_DELAY_BUFFER)
set delay_count 0

proc add_delay {iterm count} {
  global delay_cell delay_count
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $delay_cell -net [get_name [get_nets -of_objects [get_pins $name]]] -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
    incr delay_count
  }
}

# BALANCE
# The target is the latest side at the start. Every earlier tap, the clk_axi
# gate and every earlier partition get delay buffers in front of their clock
# input. The first round adds one to measure what a buffer adds there, and
# later rounds add a whole number of them below the gap, at most four a round.
# A side within half a buffer of the target is left as it is. One buffer adds
# about 25 ps in front of a tap and about 40 ps in front of a partition, whose
# clock pin it drives from the edge of the band.
# A tap with no register of its own (only the clk_axi gate) is left as it is.
set arrivals [measure_all]

# Taps whose trees come out far later than the median tap (long crossings to
# the north band, crowded corners) move up to the parent of their trunk node,
# which takes one trunk stage off them, so that they do not set the target.
set tap_arrivals [lsort -real [lsearch -all -inline -not -exact [lrange $arrivals 0 [expr {[llength $tap_names] - 1}]] ""]]
set median [lindex $tap_arrivals [expr {[llength $tap_arrivals] / 2}]]
set promoted 0
foreach input $tap_inputs arrival [lrange $arrivals 0 [expr {[llength $tap_names] - 1}]] {
  if {$arrival eq "" || $arrival < $median + $::env(TOP_CTS_PROMOTE_MARGIN)} {
    continue
  }
  set net [$input getNet]
  if {[dict exists $parent_of [$net getName]]} {
    $input disconnect
    $input connect [dict get $parent_of [$net getName]]
    incr promoted
  }
}
if {$promoted} {
  estimate_parasitics -placement
  set arrivals [measure_all]
}
puts "cts_top: $promoted taps fed one trunk stage earlier"
set target [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $arrivals ""]]
set tolerance 12.0
set sides [concat $tap_inputs [list $gate_input] $branch_inputs]
set side_names [concat $tap_names clk_axi [lmap branch $branches {[[lindex $branch 0] getInst] getName}]]
set steps [concat [lrepeat [expr {[llength $tap_inputs] + 1}] 25.0] [lrepeat [llength $branch_inputs] 40.0]]
set counts [lrepeat [llength $sides] 0]
for {set round 0} {$round < 10} {incr round} {
  puts "cts_top: round $round, target [format %.1f $target] ps"
  foreach name $side_names arrival $arrivals {
    puts [format "cts_top:   %-22s %s ps" $name [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]]
  }
  set added 0
  foreach pin $sides arrival $arrivals step $steps index [lsearch -all $sides *] {
    if {$arrival eq ""} {
      lset counts $index 0
      continue
    }
    set gap [expr {$target - $arrival}]
    set count [expr {$round == 0 ? ($gap > $step / 2 ? 1 : 0) : min(4, int($gap / $step))}]
    if {$gap > $tolerance && $count == 0 && $gap > $step / 2} {
      set count 1
    }
    if {$gap > $tolerance && $count > 0} {
      add_delay $pin $count
      lset counts $index $count
      incr added
    } else {
      lset counts $index 0
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [measure_all]
  foreach old $before new $arrivals count $counts index [lsearch -all $sides *] {
    if {$count > 0 && $new ne "" && $new > $old} {
      lset steps $index [expr {max(15.0, ($new - $old) / $count)}]
    }
  }
}
puts "cts_top: balanced, target [format %.1f $target] ps"
foreach name $side_names arrival $arrivals {
  puts [format "cts_top:   %-22s %s ps" $name [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]]
}
save_stage 4_1_tree

# TIMING REPAIR
# Port budgets now count from the built tree, so the constraints are read
# again first. Hold repair may use the kit's hold buffers, which the
# platform's list of unused cells bars with the other x*p* cells.
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_repair "complete"
if {[catch {repair_timing -hold -hold_margin $::env(TOP_CTS_HOLD_MARGIN) -max_buffer_percent 30} message]} {
  utl::warn FLW 41 "hold repair stopped: $message"
  set hold_repair "stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts

# REPORT
proc spread {values} {
  format "%.1f to %.1f ps, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set report [open $build/4_cts.rpt w]
puts $report [format "%s revision %s clock tree, mode %s" $level $::env(REVISION) $::SIGNOFF_MODE]
puts $report "partition views: $::env(PARTITION_LIBS_slow)"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts $report "taps [llength $tap_names], delay buffers $delay_count ($delay_cell), hold repair $hold_repair"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $::env(CORNERS) {
  puts $report "\n$corner corner"
  set early {}
  set late {}
  foreach clock {clk clk_axi} {
    set times [lmap {pin corners} [dict get $latencies $clock] {expr {1e12 * [dict get $corners $corner]}}]
    puts $report [format "  %-8s %5d top registers: %s" $clock [llength $times] [spread $times]]
    lappend early [tcl::mathfunc::min {*}$times]
    lappend late [tcl::mathfunc::max {*}$times]
  }
  foreach name $tap_names arrival [arrivals_by_side $corner] {
    if {$arrival eq ""} {
      continue
    }
    puts $report [format "  %-24s registers' mean %.1f ps" $name $arrival]
  }
  foreach branch $branches {
    set iterm [lindex $branch 0]
    set master [[[$iterm getInst] getMaster] getName]
    set arrival [pin_arrival $iterm $corner]
    set inner_min [partition_insertion $master $corner min]
    set inner_max [partition_insertion $master $corner max]
    puts $report [format "  %-8s clock pin %.1f ps, own tree %.1f to %.1f ps, registers %.1f to %.1f ps" \
      [[$iterm getInst] getName] $arrival $inner_min $inner_max [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
    lappend early [expr {$arrival + $inner_min}]
    lappend late [expr {$arrival + $inner_max}]
  }
  puts $report [format "  flat: earliest %.1f ps, latest %.1f ps, skew %.1f ps" [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}
close $report

# TRUNK REPORT
set trunk [open $build/clock_trunk.txt w]
puts $trunk [format "root clk at (%.2f, %.2f)" $root_x $root_y]
foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match clock_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set instance [$block findInst $name]
  lassign [$instance getLocation] x y
  puts $trunk [format "%-24s %-22s %9.2f %9.2f %s" $name [[$instance getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [[[$instance findITerm Y] getNet] getName]]
}
close $trunk

report_clock_skew > $build/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 > $build/4_cts_hold.rpt
