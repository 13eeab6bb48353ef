# Holds the flow's settings to the floorplan, layer and scan targets of the specification.
# Usage: tclsh flow/check/check_settings.tcl [ROOT]

set root [expr {$argc ? [lindex $argv 0] : "."}]
set failures 0
set checked 0

proc result {ok item detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    incr failures
    puts "FAIL $item: $detail"
  }
}

proc read_text {path} {
  if {![file exists $path]} {
    puts "FAIL setup: no file $path"
    exit 1
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Settings files hold lines of NAME = VALUE. Those of revision B stand in an
# ifeq block on REVISION and are read only for that revision.
proc read_settings {path revision} {
  set settings {}
  set block ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^ifeq \(\$\(REVISION\),(\w+)\)} $line -> block]} {
      continue
    }
    if {$line eq "endif"} {
      set block ""
      continue
    }
    if {$block ne "" && $block ne $revision} {
      continue
    }
    if {[regexp {^([A-Z_]+)\s*=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}

# TARGETS OF THE SPECIFICATION
set chain_limit 400
set partition_layer M6
set outlines {hca_tag_bank.A {66 176} hca_bus_if.A {110 186} hca_bus_if.B {96.8 186}}
set rtl_chains {hca_tag_bank rtl/hca_tag_bank.sv hca_bus_if rtl/hca_bus_if.sv}
set north_south_mark 362.52
set north_limit 288.0
set fabric_data_span {296.0 362.52}

# PARTITIONS
foreach {level revision} {hca_tag_bank A hca_bus_if A hca_bus_if B} {
  set settings [read_settings $root/flow/$level.cfg $revision]
  foreach name {FLOORPLAN_DIE SCAN_CHAINS SCAN_MAX_LENGTH} {
    if {![dict exists $settings $name]} {
      result 0 "$level/$name" "not set"
    }
  }
  if {![dict exists $settings FLOORPLAN_DIE]} {
    continue
  }
  lassign [dict get $settings FLOORPLAN_DIE] x0 y0 x1 y1
  lassign [dict get $outlines $level.$revision] width height
  result [expr {abs($x1 - $x0 - $width) < 0.001 && abs($y1 - $y0 - $height) < 0.001}] "$level/$revision/outline" \
    "[expr {$x1 - $x0}] x [expr {$y1 - $y0}] um, floorplan $width x $height"
  set length [dict get $settings SCAN_MAX_LENGTH]
  result [expr {$length <= $chain_limit}] "$level/chain_length" "$length flops at most, limit $chain_limit"

  # The chain count of the flow is the scan port width of the RTL.
  set rtl [read_text $root/[dict get $rtl_chains $level]]
  if {![regexp {parameter int SCAN_CHAINS\s*=\s*(\d+)} $rtl -> ports]} {
    result 0 "$level/chains" "no SCAN_CHAINS parameter in the RTL"
  } else {
    set chains [dict get $settings SCAN_CHAINS]
    result [expr {$chains == $ports}] "$level/chains" "$chains chains in the flow, $ports scan ports in the RTL"
  }
}

# ROUTING LAYERS
set route [read_text $root/flow/scripts/route.tcl]
if {![regexp -line {^set_routing_layers -signal M\d+-(M\d+) -clock M\d+-(M\d+)} $route -> signal clock]} {
  result 0 "partitions/layers" "no set_routing_layers line in route.tcl"
} else {
  result [expr {$signal eq $partition_layer && $clock eq $partition_layer}] "partitions/layers" \
    "signals to $signal, clocks to $clock, limit $partition_layer"
}

# TOP PINS
set pins [read_text $root/flow/top_pins.tcl]
if {![regexp {set pin_rows \{(.*?)\n\}} $pins -> rows]} {
  result 0 "top/pin_rows" "no pin_rows table in top_pins.tcl"
} else {
  foreach {side row} $rows {
    set start [dict get $row start]
    set end [dict get $row end]
    set patterns [dict get $row patterns]
    if {$side in {north south}} {
      result [expr {$end <= $north_south_mark}] "top/$side/$patterns" "ends at $end um, revision B mark $north_south_mark"
    }
    if {$side eq "north"} {
      result [expr {$end <= $north_limit}] "top/north_span" "core pins end at $end um, limit $north_limit"
    }
    if {"fab_din_*" in $patterns} {
      lassign $fabric_data_span low high
      result [expr {$start >= $low && $end <= $high}] "top/fabric_data" "$start to $end um, wanted $low to $high"
    }
  }
}

puts "$checked checked, $failures failed"
if {$failures || !$checked} {
  exit 1
}
