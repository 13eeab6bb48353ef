# SCAN FLOPS
# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and
# threshold, under its own name, with SE on the scan enable's net.
proc swap_scan_flops {block scan_en} {
  set db [ord::get_db]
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
  return $flops
}

# CHAIN ORDER
# The flops are cut into vertical strips of equal count, one a chain. Each chain runs north through
# the west half of its strip and back south through the east half, so that both of its ends lie
# near the scan ports on the south edge.
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc order_by_strips {flops count} {
  set flops [lsort -command by_x $flops]
  set order {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {(($chain + 1) * [llength $flops]) / $count}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    lappend order {*}[lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -decreasing -command by_y [lrange $strip $half end]]
  }
  return $order
}

# STITCHING
# The ordered flops are cut into count chains of equal length, in order, on scan_in and scan_out
# from first_port on. The RTL ties each scan_out low, so its driver is cut loose before the last
# flop takes the port. Returns one line a chain for the chain report.
proc stitch_chains {flops first_port count} {
  set block [ord::get_db_block]
  set lines {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {(($chain + 1) * [llength $flops]) / $count}]
    set order [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set port_index [expr {$first_port + $chain}]

    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    set port [$block findBTerm "scan_out\[$port_index\]"]
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    $port disconnect
    $port connect $previous

    set length [llength $order]
    lappend lines "$port_index $length $length scan_in\[$port_index\] scan_out\[$port_index\] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
  return $lines
}

if {[info exists ::scan_library_only]} {
  return
}

source flow/common.tcl
read_corners slow
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

set flops [swap_scan_flops $block [[$block findBTerm scan_en] getNet]]
puts "scan flops [llength $flops]"

set count $::env(SCAN_CHAINS)
set limit $::env(SCAN_MAX_LENGTH)
if {[llength $flops] > $count * $limit} {
  utl::error FLW 10 "[llength $flops] scan flops do not fit in $count chains of at most $limit"
}

# A quick global placement gives the flops the locations that the chains are ordered by.
global_placement -density $::env(SCAN_DENSITY)

set lines [stitch_chains [order_by_strips $flops $count] $::env(SCAN_FIRST_PORT) $count]
eliminate_dead_logic

# CHAIN REPORT
set report [open $build/scan_chains.txt w]
puts $report "# chain length inversions scan_in scan_out first_flop last_flop"
puts $report "# Every SDFH passes SI to QN inverted, so a bit shifted in at scan_in leaves scan_out"
puts $report "# after length shift cycles, inverted when the length is odd."
puts $report [join $lines \n]
close $report

save_stage 2_2_scan
