source flow/common.tcl

load_stage 3_place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the flops,
# so their clock pins leave the net here and join the register tree afterwards. Each gets a leaf buffer
# of its own beside the pin, fed from the net above the leaf buffer of the nearest flop that the clock
# reaches ungated. On a flop's leaf net the SRAM pin took the slew of its neighbours over 60 ps.
set sram_clocks {}
set ungated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    set root [$pin getNet]
  }
}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm QN] ne "NULL"} {
    lappend ungated $inst
  }
}
foreach pin $sram_clocks {
  $pin disconnect
}

# CLOCK GATES
# The gates take the threshold of the tree's buffers, since every gated register sits a gate's delay behind
# the free ones and the tree pads the rest to match.
if {$::env(CTS_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
    }
  }
}

# CLOCK GATE CLONES
# Placement puts a gated register where its data is, which can be far from its gate's other registers;
# one tree under the gate then clocks it late over a long wire, and sign-off holds port registers to
# 62.5 ps of the mean arrival. Registers more than CTS_GATE_CLONE_REACH from the median of their gate's
# registers get a copy of the gate at their centre, on the same clock, enable and test enable, in
# groups of registers within that reach of each other. Sign-off's equivalence check proves clock
# gates as enables, so a copy changes no function.
if {$::env(CTS_GATE_CLONE_REACH) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CTS_GATE_CLONE_REACH) * $dbu}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set moved 0
  foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set mx [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set my [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set far {}
    foreach iterm $sinks x $xs y $ys {
      if {abs($x - $mx) + abs($y - $my) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set name "[$gate getName]_clone$clones"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$out getName]_clone$clones"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set cx 0
      set cy 0
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $net
        incr cx $x
        incr cy $y
      }
      set count [llength $group]
      $clone setLocation [expr {$cx / $count}] [expr {$cy / $count}]
      $clone setPlacementStatus PLACED
      puts [format "clone %s of %s: %d of %d registers, at %.1f %.1f um, gate's median %.1f %.1f um" $name \
        [$gate getName] $count [llength $sinks] [expr {double($cx) / $count / $dbu}] [expr {double($cy) / $count / $dbu}] \
        [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
      incr clones
      incr moved $count
    }
  }
  puts "gate clones: $clones, registers moved to them: $moved"
  if {$clones} {
    detailed_placement
  }
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none {*}$::env(CTS_EXTRA)

foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e30
  foreach inst $ungated {
    lassign [$inst getLocation] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [[$inst findITerm CLK] getNet]
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set sram [string map {. _} [[$pin getInst] getName]]
  set name "clkbuf_$sram"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "clknet_$sram"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName]/clk on $name from [$parent getName]"
}
global_connect

estimate_parasitics -placement
detailed_placement

# EARLY REGISTERS
# Registers that the tree reaches more than CTS_TRIM_WINDOW ahead of the latest one get a buffer in front
# of them on their leaf net, a round at a time. The tree builder hangs some registers on its upper levels
# (the port registers among them), and these would widen the spread that the top sees.
if {$::env(CTS_TRIM_WINDOW) > 0} {
  set_propagated_clock [all_clocks]
  set trim_cell [lindex $::env(CTS_BUFFERS) 0]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set latest 0.0
    dict for {pin corners} $arrivals {
      set latest [expr {max($latest, [dict get $corners slow])}]
    }
    set floor [expr {$latest - 1e-12 * $::env(CTS_TRIM_WINDOW)}]
    set early {}
    dict for {pin corners} $arrivals {
      if {[dict get $corners slow] < $floor} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [[$iterm getNet] getName] [get_full_name $pin]
      }
    }
    puts [format "trim round %d: latest %.1f ps, %d leaf nets with early registers" $round [expr {1e12 * $latest}] [dict size $early]]
    if {![dict size $early]} {
      break
    }
    dict for {net pins} $early {
      insert_buffer -buffer_cell $trim_cell -net [get_nets $net] -load_pins [get_pins $pins] \
        -buffer_name clktrim_${round}_$added -net_name clktrim_${round}_$added
      incr added
    }
    detailed_placement
  }
  puts "trim: $added buffers"
}

# SCAN ORDER
# Scan flops on one leaf net of the tree meet hold on their own, while a scan connection between two leaves
# needs a hold buffer for the skew. Each chain keeps its flops and ports, and its flops are regrouped by leaf
# net, the groups in the order of their place along the old chain. Each chain now starts and ends at the flops
# nearest its ports, since the strips end at the south edge and the bus interface's scan ports lie on the
# west edge.
proc scan_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [list other $inst]
    }
    set net [$input getNet]
  }
}

proc port_location {port} {
  set box [$port getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc move_to {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc nearest {flops point} {
  lassign $point x y
  set best ""
  set distance 1e30
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $flop
    }
  }
  return $best
}

proc order_by_leaf {block} {
  set previous {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops $inst
    dict set previous $inst [scan_source [[$inst findITerm SI] getNet]]
  }

  # chains from their heads
  set next {}
  set heads {}
  foreach flop $flops {
    lassign [dict get $previous $flop] kind source
    if {$kind eq "flop"} {
      dict set next $source $flop
    } else {
      lappend heads $flop
    }
  }

  set tails {}
  foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lassign [scan_source [$port getNet]] kind source
      if {$kind eq "flop"} {
        dict set tails $source $port
      }
    }
  }

  set moved 0
  set ends {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    set head_net [[$head findITerm SI] getNet]
    set old_last [lindex $chain end]

    # the scan_out side of the old last flop: its port buffer's input, or the port itself
    if {![dict exists $tails $old_last]} {
      utl::warn FLW 20 "chain from [$head getName] keeps its order: its scan_out is not found"
      continue
    }
    set port [dict get $tails $old_last]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ni $chain} {
      set tail [[$driver getInst] findITerm A]
    } else {
      set tail $port
    }
    lassign [scan_source $head_net] kind scan_in
    set scan_in [lindex [$scan_in getBTerms] 0]
    set first [nearest $chain [port_location $scan_in]]
    set last [nearest [lsearch -all -inline -not -exact $chain $first] [port_location $port]]

    # groups by leaf net, in the order of their mean place in the chain
    set index 0
    set groups {}
    foreach flop $chain {
      set place $index
      set leaf [[$flop findITerm CLK] getNet]
      if {$flop eq $first} {
        set place -1
      } elseif {$flop eq $last} {
        set place [llength $chain]
        set leaf last
      }
      dict lappend groups $leaf [list $place $flop]
      incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
      set members [lsort -integer -index 0 $members]
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      set key [expr {double($sum) / [llength $members]}]
      if {[lindex $members 0 0] == -1} {
        set key -1
      } elseif {[lindex $members end 0] == [llength $chain]} {
        set key [llength $chain]
      }
      lappend keyed [list $key $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 1]
      }
    }

    # restitch
    set source $head_net
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
        incr moved
      }
      set source [[$flop findITerm QN] getNet]
    }
    if {$source ne [$tail getNet]} {
      $tail disconnect
      $tail connect $source
    }

    # Placement took the port buffers to the old ends of the chain, so they go back beside their ports.
    set net $head_net
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      move_to [$driver getInst] [port_location $scan_in]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$tail ne $port} {
      move_to [$tail getInst] [port_location $port]
    }
    dict set ends [$head getName] [list [[lindex $order 0] getName] [[lindex $order end] getName]]
  }

  # buffers left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  puts "scan order: [llength $heads] chains, $moved scan inputs moved, $removed buffers removed"
  return $ends
}

# The chain report gets the new first and last flop of each chain, whose length stays.
proc rewrite_chain_report {file ends} {
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set stream [open $file w]
  foreach line $lines {
    set fields [split $line " "]
    if {![string match #* $line] && [dict exists $ends [lindex $fields 5]]} {
      set line [join [concat [lrange $fields 0 4] [dict get $ends [lindex $fields 5]]] " "]
    }
    puts $stream $line
  }
  close $stream
}

if {$::env(CTS_SCAN_ORDER)} {
  rewrite_chain_report $build/scan_chains.txt [order_by_leaf $block]
}

# TIMING REPAIR
# Port budgets now count from the built tree, so the constraints are read again first.
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage 4_cts

# REPORT
set report [open $build/4_cts.rpt w]
set area [area_summary]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts $report [format "utilization %.1f%%, cells %d" [dict get $area utilization] [dict get $area count]]
close $report
report_clock_skew > $build/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/4_cts_hold.rpt
