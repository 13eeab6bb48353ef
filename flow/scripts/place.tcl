source flow/common.tcl

load_stage 2_3_pdn.odb
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own next to the pin.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/3_place_before_repair.rpt
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
}

# DETAILED PLACEMENT
# Port and repair buffers join the supply nets before they are legalized.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_place

# STATIC IR DROP
# An estimate at the slow corner with default activity and each SRAM at its planned power, fed over
# all M6 supply pins as the top will feed them.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PLACE_SRAM_POWER) -corner slow
  }
}
sta::redirect_file_begin $build/3_place_ir.rpt
analyze_power_grid -net VDD -corner slow -source_type FULL
analyze_power_grid -net VSS -corner slow -source_type FULL
sta::redirect_file_end

# REPORT
# Setup at the slow corner and hold at the fast one, with ideal clocks before the tree.
set report [open $build/3_place.rpt w]
set area [area_summary]
lassign [slvt_share] slvt total
puts $report [format "%s placed, mode %s" $level $::SIGNOFF_MODE]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] \
  [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS %.1f ps (fast, ideal clock)" [worst_slack -corner fast -min]]
puts $report [format "cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  [dict get $area count] [dict get $area cells] [dict get $area taps] [dict get $area macros] [dict get $area core]]
puts $report [format "utilization %.1f%% (target %s%%)" [dict get $area utilization] $::env(FLOORPLAN_UTILIZATION)]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]

# The worst path of each kind shows whether a miss lies in the logic or at the ports.
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
foreach {kind from to} [list register $registers $data_pins input [all_inputs] $data_pins output $registers [all_outputs]] {
  foreach path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] {
    puts $report [format "worst %s path %.1f ps: %s to %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/3_place_setup.rpt
report_checks -path_delay max -scenes slow -from $registers -to $data_pins -group_path_count 5 -digits 1 > $build/3_place_setup_registers.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/3_place_hold.rpt
sta::redirect_file_begin $build/3_place_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
