source flow/common.tcl
source flow/scripts/partitions_top.tcl

set ::clock_tree_built 1
load_top_stage 4_cts.odb
set block [ord::get_db_block]

# LAYERS
# The partitions block M1 to M6 under their outlines, so the top crosses them
# only on M7, which runs north and south. The clock stays on M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTE_ADJUSTMENT)

# GLOBAL ROUTE
# Overflow is reported, not fatal, so that the stage shows where it lies. The
# router writes a congestion report only when there is congestion.
proc overflow_of {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set total 0
  foreach {match count} [regexp -all -inline {overflow:(\d+)} $text] {
    incr total $count
  }
  return $total
}

# The incremental route after repair writes its report over the first one,
# so the first is kept under a name of its own.
# Layers are chosen by resistance too, or long nets around the partitions stay on M2 and M3: on P41
# fab_online's net ran 207 um on them and missed setup by 196 ps after repair.
file delete -force $build/5_congestion.rpt $build/5_congestion_first.rpt
global_route -resistance_aware -allow_congestion -congestion_iterations $::env(TOP_ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $build/5_congestion.rpt -verbose
if {[file exists $build/5_congestion.rpt]} {
  file rename $build/5_congestion.rpt $build/5_congestion_first.rpt
}
estimate_parasitics -global_routing
set before_setup [worst_slack -corner slow -max]
set before_hold [worst_slack -corner fast -min]
repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTE_CAP_MARGIN)
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion -congestion_iterations $::env(TOP_ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $build/5_congestion.rpt
estimate_parasitics -global_routing

# FILL
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 5_1_grt

# REPORT
set report [open $build/5_1_grt.rpt w]
puts $report [format "%s revision %s global route, mode %s" $level $::env(REVISION) $::SIGNOFF_MODE]
puts $report "overflow: [overflow_of $build/5_congestion_first.rpt] after the first route, [overflow_of $build/5_congestion.rpt] after repair"
puts $report [format "before repair: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $before_setup $before_hold]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/5_1_grt_hold.rpt
