# Runs in sta, which takes no script arguments: FLAT_MODE (func or shift), FLAT_CORNER (SS or FF),
# FLAT_TOP and FLAT_PARTITIONS (sign-off run names) and optionally SIGNOFF_DIR.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set folder build/signoff
if {[info exists ::env(SIGNOFF_DIR)]} {
  set folder $::env(SIGNOFF_DIR)
}
set work build/checks/flat_timing_$top
set failures 0
set name "flat timing $top $mode $corner"

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

if {[catch {

# LIBERTY
# A clock gate held open by scan_en passes no rising edge in OpenSTA, because the condition on its
# falling-only arc disables the default arc. The condition is dropped in a run-time copy.
file mkdir $work
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  set stream [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set text [read $stream]
  close $stream
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $work/asap7sc7p5t_SEQ_${vt}_${corner}_$mode.lib
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# The SRAMs have a typical view only, which serves every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# NETLISTS
foreach level [list {*}$partitions $top] {
  set netlist $folder/$level/layout/final.v
  if {![file exists $netlist]} {
    stop "$name: $netlist is missing"
  }
  read_verilog $netlist
}
link_design hca_top

# Partition instances, found by the modules that the partitions' netlists define
set instances {}
foreach level $partitions {
  set stream [open $folder/$level/layout/final.v]
  set module ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module (\S+)} $line -> module]} {
      break
    }
  }
  close $stream
  set cells [get_cells -quiet -filter "ref_name == $module" *]
  judge [expr {[llength $cells] > 0}] "$name: [llength $cells] instances of $module linked flat from $level"
  foreach cell $cells {
    dict set instances [get_full_name $cell] $level
  }
}
puts "leaf cells: [sta::network_leaf_instance_count]"

# PARASITICS
# The top's file holds the top's nets, and each partition's file is read below its instance. They are
# read again after the SDC, whose loads would otherwise be timed without them.
set spefs [list $folder/$top/parasitics/$corner.spef ""]
dict for {instance level} $instances {
  lappend spefs $folder/$level/parasitics/$corner.spef $instance
}
set annotated 1
foreach spef [lsort -unique [dict keys $spefs]] {
  if {![file exists $spef]} {
    judge 0 "$name: $spef is missing, so timing below is without parasitics"
    set annotated 0
  }
}
proc read_parasitics {} {
  global spefs annotated
  if {!$annotated} {
    return
  }
  foreach {spef instance} $spefs {
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source flow/sdc/hca_top.sdc
read_parasitics

if {$annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    stop "$name: unparsed parasitic annotation report: $report"
  }
  judge [expr {$missing == 0 && $partial == 0}] \
    "$name: parasitics on every driven net ($missing drivers without, $partial in part)"
}

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  judge [expr {$worst >= 0}] [format "%s: %s WNS %.1f ps, TNS %.1f ps" $name $check $worst $total]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $work/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $work/${mode}_${corner}_hold.rpt

# CLOCK TREE
# Insertion delay and skew are taken from the registers' clock arrivals with the derates removed,
# which is midway between early and late. The latency of clk_axi counts from the clk port.
if {$mode eq "func"} {
  unset_timing_derate
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 1
  set lines [split [sta::redirect_string_end] \n]
  foreach {clock limit} {clk 595 clk_axi 714} {
    set start [lsearch -exact $lines "Clock $clock"]
    if {$start < 0 || [lindex $lines $start+1] ne "rise -> rise"} {
      stop "$name: no rising-edge latency of $clock in the clock report"
    }
    set latency [lsearch -inline -regexp [lrange $lines $start end] {^\s*\S+\s+\S+ latency$}]
    set spread [lsearch -inline -regexp [lrange $lines $start end] {^\s*\S+ skew$}]
    if {![regexp {^\s*(\S+)\s+(\S+) latency$} $latency -> early late] || ![regexp {^\s*(\S+) skew$} $spread -> skew]} {
      stop "$name: unparsed latency of $clock: $latency / $spread"
    }
    judge [expr {$late <= $limit}] [format "%s: %s insertion delay %.1f ps at most (%.1f ps at least), limit %d ps" $name $clock $late $early $limit]
    judge [expr {$skew <= 100}] [format "%s: %s skew %.1f ps, limit 100 ps" $name $clock $skew]
  }
}

} message]} {
  stop "$name: $message"
}

# SUMMARY
if {$failures} {
  puts "FAIL $name: $failures failures"
  exit 1
}
puts "PASS $name"
