source flow/common.tcl
source flow/scripts/partitions_top.tcl

set ::clock_tree_built 1
load_top_stage 5_4_eco.odb

# NET NAMES
# The clock trunk's nets carry the names of the buffers that drive them. A
# SPEF node such as clock_root:140 is then read as a pin of instance
# clock_root (STA-1652), and the whole trunk goes unannotated, so such nets
# take a suffix before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final_top: $renamed nets renamed apart from their drivers"

# OUTPUTS
# Extraction drops the router's patches, so the database and the DEF are written first.
write_def $build/6_final.def
write_verilog $build/6_final.v
save_stage 6_final

# PARASITICS
# The partitions are abstracts here, so only the top's own nets are extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# The kit has one set of extraction rules, and each corner reads the parasitics on its own, or the
# fast corner's hold would be read with the slow corner's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}

# The port budgets count from the registers' mean clock arrival, so the constraints are read again on
# the extracted parasitics, and those again after the SDC's loads.
source $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}

# REPORT
# clk_axi paths are judged from flow/scripts/clock_report_top.tcl, one corner a session.
set report [open $build/6_final.rpt w]
set area [area_summary]
lassign [slvt_share] slvt total
puts $report [format "%s revision %s final, mode %s" $level $::env(REVISION) $::SIGNOFF_MODE]
puts $report "partition views: $::env(PARTITION_LIBS_slow)"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts $report [format "top cells %d, cell area %.1f um2, SLVT %d of %d cells, %.1f%%" [dict get $area count] [dict get $area cells] \
  $slvt $total [expr {100.0 * $slvt / $total}]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/6_final_hold.rpt
sta::redirect_file_begin $build/6_final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
