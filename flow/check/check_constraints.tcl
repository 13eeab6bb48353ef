# Holds a placed level's constraints, macros and supplies to what the flow needs before routing.
# Env as the flow's stages (LEVEL, BUILD_DIR, SDC_FILE, ...), plus STAGE (database to read).

source flow/common.tcl

set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    incr failures
    puts "FAIL $item: $detail"
  }
}

set stage $::env(STAGE)
if {![file exists $build/$stage]} {
  puts "FAIL setup: no database $build/$stage"
  exit 1
}
read_corners slow
read_db $build/$stage
set_rc

# CONSTRAINTS THAT MATCH NOTHING
# Every warning that the SDC raises is counted, so a pattern that finds no object fails here.
set log [file join $build check_constraints_sdc.log]
sta::redirect_file_begin $log
set sdc_error [catch {source $::env(SDC_FILE)} message]
sta::redirect_file_end
set stream [open $log]
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} [read $stream]]
close $stream
result [expr {!$sdc_error}] "sdc/read" [expr {$sdc_error ? $message : "read without error"}]
result [expr {$warnings == 0}] "sdc/warnings" "$warnings warnings while reading the SDC, see $log"

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
set report [file join $build check_constraints_setup.log]
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set stream [open $report]
set text [read $stream]
close $stream
set lines [llength [regexp -all -inline -line {^\S.*$} $text]]
result [expr {$lines == 0}] "timing/check_setup" "$lines lines of findings, see $report"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  result [expr {$inside && $placed}] "macros/[$inst getName]" \
    "[$inst getPlacementStatus], [expr {$inside ? "inside" : "outside"}] the core"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} {
      result 0 "macros/overlap" "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# PLACEMENT AND SUPPLIES
result [expr {![catch {check_placement} message]}] "placement/legal" \
  [expr {[info exists message] && $message ne "" ? $message : "check_placement clean"}]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $unconnected]}] "supply/pins" "[llength $unconnected] supply pins on no net [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
  result [expr {![catch {check_power_grid -net $net} message]}] "supply/$net" \
    "check_power_grid clean"
}

if {$failures} {
  puts "$failures failed"
  exit 1
}
puts "all passed"
