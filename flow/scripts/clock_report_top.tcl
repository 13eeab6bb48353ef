source flow/common.tcl
source flow/scripts/partitions_top.tcl
source /opt/signoff/sdc.tcl

# ONE CORNER
# With several corners in one session, clk_axi takes the slow corner's
# latency up to its gate at the fast corner too, so each corner is measured
# in a session of its own, as sign-off does.
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set ::clock_tree_built 1
read_corners $corner
read_partition_libs $corner
read_db $build/$stage.odb
set_rc
source $::env(SDC_FILE)
if {[file exists $build/$stage.spef]} {
  read_spef -corner $corner $build/$stage.spef
  set parasitics "extracted"
  # Port budgets count from the mean register arrival, so the constraints are read again on the
  # extracted parasitics, and those again after the SDC's loads.
  source $::env(SDC_FILE)
  read_spef -corner $corner $build/$stage.spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# REGISTERS
proc spread {values} {
  format "%.1f to %.1f ps, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set report [open $build/${stage}_clock_$corner.rpt w]
puts $report "$level revision $::env(REVISION) $stage, $corner corner alone, $parasitics"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set early {}
set late {}
foreach clock {clk clk_axi} {
  set times [lmap {pin corners} [dict get $latencies $clock] {expr {1e12 * [dict get $corners $corner]}}]
  puts $report [format "  %-8s %5d top registers: %s" $clock [llength $times] [spread $times]]
  lappend early [tcl::mathfunc::min {*}$times]
  lappend late [tcl::mathfunc::max {*}$times]
}

# PARTITIONS
# A partition's registers lie its own tree's span behind its clock pin.
sta::worst_slack_cmd max
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set pin [sta::find_pin [$inst getName]/clk]
  set arrival [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]}]
  set inner_min [partition_insertion $master $corner min]
  set inner_max [partition_insertion $master $corner max]
  puts $report [format "  %-8s clock pin %.1f ps, own tree %.1f to %.1f ps, registers %.1f to %.1f ps" \
    [$inst getName] $arrival $inner_min $inner_max [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
  lappend early [expr {$arrival + $inner_min}]
  lappend late [expr {$arrival + $inner_max}]
}
set flat [format "flat: earliest %.1f ps, latest %.1f ps, skew %.1f ps" [tcl::mathfunc::min {*}$early] \
  [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
puts $report "  $flat"

# SLACK
puts $report [format "  setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report
puts "clock_report_top: $stage $corner $flat"
