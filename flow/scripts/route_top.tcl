source flow/common.tcl
source flow/scripts/partitions_top.tcl

set ::clock_tree_built 1
load_top_stage 5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

save_stage 5_route

# REPORT
set markers 0
set drc [open $build/5_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
estimate_parasitics -placement
set report [open $build/5_route.rpt w]
puts $report [format "%s revision %s detailed route, mode %s" $level $::env(REVISION) $::SIGNOFF_MODE]
puts $report "DRC markers after detailed route: $markers"
close $report
