source flow/common.tcl

load_stage 3_place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the flops,
# so their clock pins leave the net here and join the register tree afterwards, on the leaf net of the
# nearest flop that the clock reaches ungated.
set sram_clocks {}
set ungated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    set root [$pin getNet]
  }
}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm QN] ne "NULL"} {
    lappend ungated $inst
  }
}
foreach pin $sram_clocks {
  $pin disconnect
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none {*}$::env(CTS_EXTRA)

foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e30
  foreach inst $ungated {
    lassign [$inst getLocation] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [[$inst findITerm CLK] getNet]
    }
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName]"
}
global_connect

estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Port budgets now count from the built tree, so the constraints are read again first.
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage 4_cts

# REPORT
set report [open $build/4_cts.rpt w]
set area [area_summary]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts $report [format "utilization %.1f%%, cells %d" [dict get $area utilization] [dict get $area count]]
close $report
report_clock_skew > $build/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/4_cts_hold.rpt
