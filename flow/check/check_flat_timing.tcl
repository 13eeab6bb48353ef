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
# The top's file is read first and each partition's file below its instance, where OpenSTA adds a port
# net to the network of the net outside, joined at the hierarchical pin. The top must come first, since
# its read replaces any network a net already has. Coupling is kept as capacitors, because a coupling
# capacitor on a partition's port node is otherwise dropped as belonging to another net. Each file is
# read once and before the SDC, whose port budgets need the clock arrivals, because a second read below
# an instance adds to the networks already there.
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
if {$annotated} {
  foreach {spef instance} $spefs {
    if {$instance eq ""} {
      set read [read_spef -keep_capacitive_coupling $spef]
    } else {
      set read [read_spef -keep_capacitive_coupling -path $instance $spef]
    }
    if {!$read} {
      stop "$name: $spef could not be read"
    }
  }
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source flow/sdc/hca_top.sdc

# ANNOTATION
# A driver without a load has no wire to extract, so it is listed in the work folder but not failed.
# These are the clock tree's dummy loads (clkload*, no output net), tie cells left without a load and
# unused input ports. Any other driver must have a network that reaches each of its loads.
if {$annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    stop "$name: unparsed parasitic annotation report: $report"
  }
  set unloaded {}
  set unannotated {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (\S+)} $line -> section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      stop "$name: driver $driver of the annotation report not found"
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $pins finish
    if {$loads} {
      lappend unannotated $driver
    } else {
      lappend unloaded $driver
    }
  }
  if {[llength $unannotated] + [llength $unloaded] != $missing} {
    stop "$name: [llength $unannotated] + [llength $unloaded] drivers listed, $missing counted"
  }
  set stream [open $work/${mode}_${corner}_unloaded.txt w]
  puts $stream [join $unloaded \n]
  close $stream
  foreach driver [lrange $unannotated 0 9] {
    puts "  without parasitics: $driver"
  }
  judge [expr {[llength $unannotated] == 0 && $partial == 0}] \
    "$name: parasitics on every driver with a load ([llength $unannotated] without, $partial in part,\
    [llength $unloaded] drivers without a load)"
  if {$partial} {
    set lines [split [string range $report [string first "Found $partial partially" $report] end] \n]
    puts [join [lrange $lines 1 20] \n]
  }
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
# Insertion delay and skew are taken from every register clock pin's rising clock arrival with the
# derates removed, late for the latest and early for the earliest. report_clock_latency is not used,
# because it adds a generated clock's source latency to arrivals that already hold it, so clk_axi got
# the clk latency up to its gate twice.
if {$mode eq "func"} {
  unset_timing_derate
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 1} {
      stop "$name: [get_full_name $pin] has [llength $clocks] clocks"
    }
    if {[llength $clocks]} {
      dict lappend sinks [get_name $clocks] $pin
    }
  }
  foreach {clock limit} {clk 595 clk_axi 714} {
    if {![dict exists $sinks $clock]} {
      stop "$name: no register is clocked by $clock"
    }
    set edge [sta::time_sta_ui [[get_clocks $clock] time rise]]
    set latest ""
    set earliest ""
    foreach pin [dict get $sinks $clock] {
      set late [expr {[get_property $pin arrival_max_rise] - $edge}]
      set early [expr {[get_property $pin arrival_min_rise] - $edge}]
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    set registers [llength [dict get $sinks $clock]]
    judge [expr {$latest <= $limit}] [format "%s: %s insertion delay %.1f ps at most (%s), %.1f ps at least,\
      %d registers, limit %d ps" $name $clock $latest $latest_pin $earliest $registers $limit]
    judge [expr {$latest - $earliest <= 100}] [format "%s: %s skew %.1f ps, limit 100 ps" $name $clock \
      [expr {$latest - $earliest}]]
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
