# Holds a placed level to the floorplan and scan targets of the specification.
# Env: LEVEL, ODB, REVISION (top and bus interface: A or B), REFERENCE_ODB (revision B: revision A's database),
# CHAINS (scan chain report), SCAN_CHAINS (planned count), TOP_LAYER (highest routing layer).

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

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc um {value} {
  expr {double($value) / $::dbu}
}

set level [need LEVEL]
set odb_file [need ODB]
set top_layer [need TOP_LAYER]
if {![file exists $odb_file]} {
  puts "FAIL setup: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]

# TARGETS OF THE SPECIFICATION
set utilization_target {hca_tag_bank 54.0 hca_bus_if.A 50.0 hca_bus_if.B 56.0}
set north_south_mark 362.5
set fabric_data_span {296.0 362.5}
set north_limit 288.0
set channel_limit 12.0
set chain_limit 400
set revision_a_width 416.0
set revision_b_width 402.8
set stack_offset 2.0
set stagger_floor 5.4
set bus_if_width_a 110.0

set revision A
if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
  set revision $::env(REVISION)
}

# PINS BY SIDE
# A pin's side is the die edge nearest to its box.
proc pin_side {box} {
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set distances [list \
    south $y0 \
    north [expr {$::die_y1 - $y1}] \
    west $x0 \
    east [expr {$::die_x1 - $x1}]]
  set best ""
  set nearest 1e9
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_index [lsearch $layer_order $top_layer]
if {$top_index < 0} {
  puts "FAIL setup: no routing layer $top_layer"
  exit 1
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    result 0 "pins/placed" "[$bterm getName] has no pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  dict set pins [$bterm getName] [list \
    side [pin_side $box] \
    x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
    y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}] \
    layer [[$box getTechLayer] getName]]
}
if {![dict size $pins]} {
  result 0 "pins/placed" "no signal pins"
}

# ROUTING LAYERS
set high {}
dict for {name pin} $pins {
  if {[lsearch $layer_order [dict get $pin layer]] > $top_index} {
    lappend high $name
  }
}
result [expr {![llength $high]}] "layers/pins" "[llength $high] pins above $top_layer [lrange $high 0 4]"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $top_index} {
        incr high_wires
      }
    }
  }
}
result [expr {$high_wires == 0}] "layers/grid" "$high_wires supply shapes above $top_layer"

# UTILIZATION
# Cells, taps and macros over the core, as the placement check counts it.
proc utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  expr {100.0 * $used / $core_area}
}

# SCAN CHAINS
proc check_chains {expected} {
  if {![info exists ::env(CHAINS)] || ![file exists $::env(CHAINS)]} {
    result 0 "scan/report" "no chain report"
    return
  }
  set lengths {}
  set stream [open $::env(CHAINS)]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] < 2 || ![string is integer -strict [lindex $line 1]]} {
      result 0 "scan/report" "unreadable line: $line"
      continue
    }
    lappend lengths [lindex $line 1]
  }
  close $stream
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set total [tcl::mathop::+ 0 {*}$lengths]
  result [expr {[llength $lengths] == $expected}] "scan/count" "[llength $lengths] chains, $expected planned"
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  result [expr {$longest <= $::chain_limit}] "scan/length" "longest chain $longest flops, limit $::chain_limit"
  result [expr {$total == $flops}] "scan/flops" "$total flops in chains, $flops scan flops placed"
}

# PINS OF REVISION A
# Every pin of the reference database but those in skip keeps its place, and an east pin its height.
proc check_reference_pins {skip} {
  set reference_file [need REFERENCE_ODB]
  if {![file exists $reference_file]} {
    result 0 "revision_b/reference" "no database $reference_file"
    return
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference_file
  set reference_block [[$reference_db getChip] getBlock]
  set moved {}
  foreach bterm [$reference_block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $::pins $name] || $name in $skip} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set pin [dict get $::pins $name]
    if {[dict get $pin side] eq "east"} {
      set same [expr {abs([dict get $pin y] - $y) < 0.001}]
    } else {
      set same [expr {abs([dict get $pin x] - $x) < 0.001 && abs([dict get $pin y] - $y) < 0.001}]
    }
    if {!$same} {
      lappend moved $name
    }
  }
  result [expr {![llength $moved]}] "revision_b/pins" "[llength $moved] pins moved [lrange $moved 0 4]"
}

switch -glob $level {
  hca_tag_bank -
  hca_bus_if {
    set key [expr {$level eq "hca_bus_if" ? "$level.$revision" : $level}]
    set target [dict get $utilization_target $key]
    set used [utilization]
    result [expr {$used <= $target}] "utilization" [format "%.1f%%, target %.1f%%" $used $target]

    # Clock pin at the middle of the south edge, which for revision B of the bus interface is revision A's
    set clock [dict get $pins clk]
    set middle [expr {$die_x1 / 2.0}]
    if {$level eq "hca_bus_if" && $revision eq "B"} {
      set middle [expr {$bus_if_width_a / 2.0}]
    }
    result [expr {[dict get $clock side] eq "south" && abs([dict get $clock x] - $middle) <= 2.0}] \
      "pins/clock" [format "clk on %s at x %.2f, middle %.2f" [dict get $clock side] [dict get $clock x] $middle]

    # SRAM places and orientations
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    result [expr {[llength $macros] == 2}] "macros/count" "[llength $macros] SRAMs"
    foreach inst $macros {
      set box [$inst getBBox]
      set name [$inst getName]
      if {$level eq "hca_tag_bank"} {
        # Stacked on the west side, mirrored so that the pins face east
        set ok [expr {[$inst getOrient] eq "MY" && [um [$box xMin]] - [um [$core xMin]] <= 0.5}]
        result $ok "macros/$name" "[$inst getOrient] at x [um [$box xMin]], wanted MY on the west edge"
      } elseif {$revision eq "B" && [string match *castout* $name]} {
        # Staggered: the castout RAM one halo off the west edge and 5.4 um up from the south edge, mirrored
        # so that its pins face east
        set west [expr {[um [$box xMin]] - [um [$core xMin]]}]
        set floor [expr {[um [$box yMin]] - [um [$core yMin]]}]
        set ok [expr {[$inst getOrient] eq "MY" && $west <= $stack_offset + 0.5 && abs($floor - $stagger_floor) <= 0.5}]
        result $ok "macros/$name" [format "%s at x %.3f, %.3f um up, wanted MY within %.1f um of the west edge, %.1f um up" \
          [$inst getOrient] [um [$box xMin]] $floor $stack_offset $stagger_floor]
      } elseif {$revision eq "B"} {
        # Staggered: the fill RAM in the north-east corner, its pins facing west
        set east [expr {[um [$core xMax]] - [um [$box xMax]]}]
        set north [expr {[um [$core yMax]] - [um [$box yMax]]}]
        set ok [expr {[$inst getOrient] eq "R0" && $east <= 0.5 && $north <= 0.5}]
        result $ok "macros/$name" [format "%s, %.3f um from the east edge, %.3f um from the north edge, wanted R0 in the corner" \
          [$inst getOrient] $east $north]
      } else {
        # Along the north edge, with the data path below
        set ok [expr {[um [$core yMax]] - [um [$box yMax]] <= 0.5}]
        result $ok "macros/$name" "top edge [um [$box yMax]], core top [um [$core yMax]]"
      }
    }
    if {$level eq "hca_bus_if" && $revision eq "B"} {
      check_reference_pins {}
    }
    check_chains [need SCAN_CHAINS]
  }

  hca_top {
    # About two to one, taken as within 10%: revision B's 402.8 x 220 um is 1.83 to one.
    set width [expr {$revision eq "B" ? $revision_b_width : $revision_a_width}]
    result [expr {abs($die_x1 - $width) < 0.01 && $die_x1 >= 1.8 * $die_y1 && $die_x1 <= 2.2 * $die_y1}] "outline" \
      [format "%.2f x %.2f um, revision %s wants %.1f wide, long side south" $die_x1 $die_y1 $revision $width]

    # Sides by port prefix; the first matching pattern binds
    set sides {
      clk south
      core* north
      fab_* south
      da_* east
      axi_* west
      rst_n west
      clk_axi_en west
      scan_* west
    }
    set wrong {}
    set beyond_mark {}
    set data_outside {}
    set north_east {}
    dict for {name pin} $pins {
      set wanted ""
      foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
          set wanted $side
          break
        }
      }
      if {$wanted eq ""} {
        lappend wrong "$name (no side)"
        continue
      }
      set side [dict get $pin side]
      if {$name eq "clk"} {
        # The core clock enters at the southwest corner.
        if {[dict get $pin x] > 20.0 || [dict get $pin y] > 20.0} {
          lappend wrong "clk at [dict get $pin x] [dict get $pin y]"
        }
        continue
      }
      if {$side ne $wanted} {
        lappend wrong "$name on $side"
      }
      if {$side in {north south} && [dict get $pin x] > $north_south_mark} {
        lappend beyond_mark $name
      }
      if {$side eq "north" && [dict get $pin x] > $north_limit} {
        lappend north_east $name
      }
      if {[string match fab_d* $name]} {
        lassign $fabric_data_span low high
        if {[dict get $pin x] < $low || [dict get $pin x] > $high} {
          lappend data_outside $name
        }
      }
    }
    result [expr {![llength $wrong]}] "pins/sides" "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
    result [expr {![llength $beyond_mark]}] "pins/keep_out" \
      "[llength $beyond_mark] north or south pins east of $north_south_mark um [lrange $beyond_mark 0 4]"
    result [expr {![llength $north_east]}] "pins/north_span" \
      "[llength $north_east] north pins east of $north_limit um, over the bus interface [lrange $north_east 0 4]"
    result [expr {![llength $data_outside]}] "pins/fabric_data" \
      "[llength $data_outside] fabric data pins outside $fabric_data_span um [lrange $data_outside 0 4]"

    # Partitions, channels and the revision B strip
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in {hca_tag_bank hca_bus_if}} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [[$inst getMaster] getName] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    set banks [lsearch -all -inline -index 1 $partitions hca_tag_bank]
    result [expr {[llength $banks] == 4 && [llength $partitions] == 5}] "partitions/count" \
      "[llength $banks] banks, [llength $partitions] partitions"
    set strip $revision_b_width
    foreach bank $banks {
      result [expr {[lindex $bank 4] <= $strip}] "partitions/[lindex $bank 0]" \
        "east edge [lindex $bank 4] um, revision B removes everything east of $strip um"
    }
    set ordered [lsort -real -index 2 $partitions]
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set west [lindex $ordered [expr {$i - 1}]]
      set east [lindex $ordered $i]
      set gap [expr {[lindex $east 2] - [lindex $west 4]}]
      result [expr {$gap >= 0.0 && $gap <= $channel_limit}] "channels/[lindex $west 0]-[lindex $east 0]" \
        [format "%.2f um, limit %.1f" $gap $channel_limit]
    }

    # Revision B keeps the north, south and west pins of revision A, and the east pins' order and heights.
    if {$revision eq "B"} {
      check_reference_pins {}
    }
    if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
      check_chains [need SCAN_CHAINS]
    }
  }

  default {
    puts "FAIL setup: no targets for level $level"
    exit 1
  }
}

puts "$checked checked, $failures failed"
if {$failures || !$checked} {
  exit 1
}
