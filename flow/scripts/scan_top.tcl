source flow/common.tcl

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# As in the partitions, each DFFHQN of the top's own logic is rebuilt as the
# SDFH of the same drive and threshold, under its own name, with SE on scan_en.
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  lappend flops $flop
}

# PLACEMENT FOR ORDER
global_placement -density $::env(TOP_SCAN_DENSITY)

# RING ORDER
# The top's cells lie in the bands around the partitions, so each flop is
# ordered by its place along the die edge nearest to it, clockwise from the
# southwest corner. The chains take equal runs of that order, and both ends
# of every chain go to the scan ports on the west edge.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc ring_position {inst} {
  global width height
  lassign [$inst getLocation] x y
  set nearest [lsort -integer -index 1 [list \
    [list west $x] [list north [expr {$height - $y}]] [list east [expr {$width - $x}]] [list south $y]]]
  switch [lindex $nearest 0 0] {
    west  { return $y }
    north { return [expr {$height + $x}] }
    east  { return [expr {2 * $height + $width - $y}] }
    south { return [expr {2 * $height + 2 * $width - $x}] }
  }
}

set ordered [lsort -integer -index 1 [lmap flop $flops {list $flop [ring_position $flop]}]]
set flops [lmap entry $ordered {lindex $entry 0}]

# CHAINS
# The top's own chains are on the scan ports that the RTL ties low at
# scan_out (through a buffer after synthesis), in index order.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tied_low {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  expr {$driver ne "" && [string match TIELO* [[$driver getMaster] getName]]}
}

# A net that nothing reads goes, with its driver and then the driver's inputs.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unread $input
    }
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port] && [$bterm getNet] ne "NULL" && [tied_low [$bterm getNet]]} {
    lappend ports $port
  }
}
set ports [lsort -integer $ports]
set count [llength $ports]
if {!$count} {
  utl::error FLW 31 "no scan_out port is tied low for the top's own chains"
}
# CHAIN ENDS
# Sign-off times scan_out in the functional mode as well, against half the
# cycle, so a chain whose run of the ring lies in the east band could not
# reach its pin on the west edge. Every chain therefore ends on the flop
# nearest to its own scan_out pin, taken out of the ring order first.
set last_flops {}
foreach port $ports {
  set pin [[$block findBTerm "scan_out\[$port\]"] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest [lindex [lsort -integer -index 1 [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $flop [expr {$x + abs($y - $pin_y)}]
  }]] 0 0]
  dict set last_flops $port $nearest
  set flops [lsearch -all -inline -not -exact $flops $nearest]
}

set limit $::env(TOP_SCAN_MAX_LENGTH)
set needed [expr {([llength $flops] + $count + $limit - 1) / $limit}]
if {$needed > $count} {
  utl::warn FLW 30 "[expr {[llength $flops] + $count}] scan flops need $needed chains of at most $limit, and the top has $count scan ports"
}

set report [open $build/scan_chains.txt w]
puts $report "# chain length inversions scan_in scan_out first_flop last_flop"
puts $report "# Every SDFH passes SI to QN inverted, so a bit shifted in at scan_in leaves scan_out"
puts $report "# after length shift cycles, inverted when the length is odd."
set start 0
set longest 0
for {set chain 0} {$chain < $count} {incr chain} {
  set port [lindex $ports $chain]
  set end [expr {(($chain + 1) * [llength $flops]) / $count}]
  set order [concat [lrange $flops $start [expr {$end - 1}]] [list [dict get $last_flops $port]]]
  set start $end

  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    [$block findBTerm "scan_in\[$port\]"] connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port leaves its tie, which goes once nothing else reads it.
  set output [$block findBTerm "scan_out\[$port\]"]
  set tie [$output getNet]
  $output disconnect
  remove_unread $tie
  $output connect $previous

  set length [llength $order]
  set longest [expr {max($longest, $length)}]
  puts $report "$port $length $length scan_in\[$port\] scan_out\[$port\] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "scan_top: [expr {[llength $flops] + $count}] scan flops in $count chains, longest $longest, limit $limit"

# The quick placement served only the order, and placement starts afresh.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [is_logic [$inst getMaster]]} {
    $inst setPlacementStatus UNPLACED
  }
}

save_stage 2_2_scan
