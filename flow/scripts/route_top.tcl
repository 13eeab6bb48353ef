source flow/common.tcl
source flow/scripts/partitions_top.tcl

set ::clock_tree_built 1
load_top_stage 5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage 5_route
