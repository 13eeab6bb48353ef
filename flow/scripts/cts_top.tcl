source flow/common.tcl
source flow/scripts/partitions_top.tcl
source /opt/signoff/sdc.tcl

load_top_stage 3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc microns {value} {
  ord::microns_to_dbu $value
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PARTITION CLOCK PINS
# Each partition's clock pin leaves the net here, so that the tree builder
# sees only the top's own registers, and is fed from the trunk afterwards.
set branches {}
foreach iterm [$clock_net getITerms] {
  set instance [$iterm getInst]
  if {[[$instance getMaster] isBlock]} {
    lassign [center [$iterm getBBox]] x y
    lappend branches [list $iterm $x $y]
  }
}
if {[llength $branches] != 5} {
  utl::error FLW 40 "clk reaches [llength $branches] partitions, not 5"
}
set branches [lsort -integer -index 1 $branches]
foreach branch $branches {
  [lindex $branch 0] disconnect
}

# TOP REGISTERS
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(TOP_CTS_TRUNK_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -obstruction_aware -repair_clock_nets -apply_ndr none
set tree_roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# TRUNK
# The trunk runs east along the middle of the south band from the clock pin,
# with a repeater at each partition's branch point. Each branch has a buffer
# just below its partition's clock pin, and any delay that the balance needs
# is added in front of that buffer.
set trunk_y [microns 12.0]
set buffer_master [$db findMaster $::env(TOP_CTS_TRUNK_BUFFER)]
proc add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

set feed $clock_net
set index 0
set branch_inputs {}
foreach branch $branches {
  lassign $branch pin x y
  set trunk_net [odb::dbNet_create $block clock_trunk_$index]
  $trunk_net setSigType CLOCK
  add_buffer $buffer_master clock_trunk_$index $x $trunk_y $feed $trunk_net
  set branch_net [odb::dbNet_create $block clock_branch_$index]
  $branch_net setSigType CLOCK
  add_buffer $buffer_master clock_branch_$index $x [expr {$y - [microns 4.0]}] $trunk_net $branch_net
  $pin connect $branch_net
  lappend branch_inputs [[$block findInst clock_branch_$index] findITerm A]
  set feed $trunk_net
  incr index
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# In ps at the slow corner: the mean over the top's registers on clk, and the
# flat arrival at each partition's registers, its pin plus its own tree.
proc top_mean {clock corner} {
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

proc flat_arrival {branch corner {side max}} {
  set iterm [lindex $branch 0]
  expr {[pin_arrival $iterm $corner] + [partition_insertion [[[$iterm getInst] getMaster] getName] $corner $side]}
}

# Delay buffers go in series in front of a load pin, next to it.
set delay_cell BUFx4_ASAP7_75t_L
set delay_count 0

proc add_delay {iterm count} {
  global delay_cell delay_count
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $delay_cell -net [get_name [get_nets -of_objects [get_pins $name]]] -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
    incr delay_count
  }
}

# BALANCE
# The target is the later of the top's mean and the latest partition at the
# start. Whichever side is early gets delay buffers in front of its tree or
# branch, a whole number of them below the gap, and each round measures what
# one buffer added there.
set top [top_mean clk slow]
set flats [lmap branch $branches {flat_arrival $branch slow}]
set target [tcl::mathfunc::max $top {*}$flats]
set tolerance 8.0
set sides [concat [list $tree_roots] [lmap input $branch_inputs {list $input}]]
set arrivals [concat $top $flats]
set steps [lrepeat [llength $sides] 25.0]
set counts [lrepeat [llength $sides] 0]
for {set round 0} {$round < 5} {incr round} {
  puts [format "cts_top: round %d, target %.1f ps, top registers and partitions %s ps" $round $target \
    [lmap arrival $arrivals {format %.1f $arrival}]]
  set added 0
  foreach pins $sides arrival $arrivals step $steps index [lsearch -all $sides *] {
    set gap [expr {$target - $arrival}]
    set count [expr {int($gap / $step)}]
    if {$gap > $tolerance && $count == 0 && $gap > $step / 2} {
      set count 1
    }
    if {$gap > $tolerance && $count > 0} {
      foreach pin $pins {
        add_delay $pin $count
      }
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
  set arrivals [concat [top_mean clk slow] [lmap branch $branches {flat_arrival $branch slow}]]
  foreach old $before new $arrivals count $counts index [lsearch -all $sides *] {
    if {$count > 0 && $new > $old} {
      lset steps $index [expr {($new - $old) / $count}]
    }
  }
}
puts [format "cts_top: balanced, target %.1f ps, top registers and partitions %s ps" $target \
  [lmap arrival $arrivals {format %.1f $arrival}]]

# TIMING REPAIR
# Port budgets now count from the built tree, so the constraints are read again first.
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(TOP_CTS_HOLD_MARGIN)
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
puts $report "delay buffers $delay_count ($delay_cell)"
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
lassign [center [$clock_port getBBox]] root_x root_y
puts $trunk [format "root clk at (%.2f, %.2f)" [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match clock_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set instance [$block findInst $inst]
  lassign [$instance getLocation] x y
  puts $trunk [format "%-24s %-22s %9.2f %9.2f %s" $inst [[$instance getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [[[$instance findITerm Y] getNet] getName]]
}
close $trunk

report_clock_skew > $build/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 > $build/4_cts_hold.rpt
