package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

if {[llength $argv] < 2} {
  puts "usage: check_ir_split.tcl TOP PARTITION ?PARTITION ...?"
  exit 2
}
set top [lindex $argv 0]
set partitions [lrange $argv 1 end]
if {[info exists ::env(SIGNOFF_DIR)]} {
  set folder $::env(SIGNOFF_DIR)
} else {
  set folder build/signoff
}

# A partition's drop and the top's add on the way from the top's pins to a partition's cells, and
# together they must stay within the specification's 3% for each rail.
set limit 3.0

# Each level's figure is its worst rail, so the sum of two figures bounds the drop of every rail.
proc drop_of {folder level} {
  set file $folder/$level/report.json
  if {![file exists $file]} {
    error "$file is missing"
  }
  set stream [open $file]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report name] || [dict get $report name] ne $level} {
    error "$file is not the report of $level"
  }
  if {![dict exists $report figures ir_drop_pct]} {
    error "$file has no ir_drop_pct figure"
  }
  set drop [dict get $report figures ir_drop_pct]
  if {![string is double -strict $drop]} {
    error "$file gives ir_drop_pct as $drop"
  }
  return $drop
}

# LEVELS
set drops {}
set failures 0
foreach level [list $top {*}$partitions] {
  if {[catch {drop_of $folder $level} drop]} {
    puts "FAIL IR drop $level: $drop"
    incr failures
    continue
  }
  dict set drops $level $drop
  puts [format "level %s: static drop %.3f%% of the supply" $level $drop]
}

# PARTITION AND TOP
foreach partition $partitions {
  if {![dict exists $drops $partition] || ![dict exists $drops $top]} {
    puts "FAIL IR drop $partition with $top: a figure is missing"
    incr failures
    continue
  }
  set own [dict get $drops $partition]
  set above [dict get $drops $top]
  set sum [expr {$own + $above}]
  set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s IR drop %s with %s: %.3f%% + %.3f%% = %.3f%% (at most %.1f%%)" $verdict $partition $top $own $above $sum $limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# SUMMARY
set count [llength $partitions]
if {$failures} {
  puts "FAIL IR drop split under $top: $failures failures"
  exit 1
}
puts "PASS IR drop split under $top: $count partitions"
