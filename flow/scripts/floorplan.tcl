source flow/common.tcl

read_platform
read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# DIE AND ROWS
lassign $::env(FLOORPLAN_DIE) die_x0 die_y0 die_x1 die_y1
set margin $::env(FLOORPLAN_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] \
    [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACROS
# The SRAMs are found by master and taken in the order of FLOORPLAN_MACRO_ORDER, which names
# instance patterns from south to north in a stack, or from west to east in the bus interface's corners.
set srams {}
foreach pattern $::env(FLOORPLAN_MACRO_ORDER) {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] && $inst ni $srams} {
      lappend srams $inst
    }
  }
}
if {[llength $srams] != 2} {
  utl::error FLW 1 "expected two SRAMs matching $::env(FLOORPLAN_MACRO_ORDER), found [llength $srams]"
}
set halo $::env(FLOORPLAN_MACRO_HALO)

switch $level {
  hca_tag_bank {
    # Both SRAMs are stacked against the west edge and mirrored, so that their pins face east into the logic.
    set y $core_y0
    foreach inst $srams {
      place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
      set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $::env(FLOORPLAN_MACRO_GAP)}]
    }
  }
  hca_bus_if {
    if {[info exists ::env(FLOORPLAN_MACRO_STAGGER)] && $::env(FLOORPLAN_MACRO_STAGGER)} {
      # The first SRAM (the castout RAM) stands in the south-west corner, one halo off the west edge and
      # FLOORPLAN_MACRO_FLOOR um up, mirrored so that its pins face east; the second (the fill RAM) in the
      # north-east corner, its pins facing west. Each RAM's write pins then face their sources, and the
      # band between them keeps its vertical tracks (revision B's west stack left M3 86.8% used there).
      lassign $srams south north
      set x [expr {$core_x0 + $halo}]
      place_macro -macro_name [$south getName] -location [list $x [expr {$core_y0 + $::env(FLOORPLAN_MACRO_FLOOR)}]] \
        -orientation MY
      set height [expr {[[$north getMaster] getHeight] / double($dbu)}]
      set width [expr {[[$north getMaster] getWidth] / double($dbu)}]
      place_macro -macro_name [$north getName] \
        -location [list [expr {$core_x1 - $width - 0.048}] [expr {$core_y1 - $height - 0.048}]] -orientation R0
    } elseif {[info exists ::env(FLOORPLAN_MACRO_STACK)] && $::env(FLOORPLAN_MACRO_STACK)} {
      # Both SRAMs are stacked down from the north edge on the west side and mirrored, so that each has
      # its own escape east into the logic. The stack stands one halo off the west edge, because the west
      # pins behind it climb to M6 there and cross over it.
      set x [expr {$core_x0 + $halo}]
      set y [expr {$core_y1 - 0.048}]
      foreach inst [lreverse $srams] {
        set y [expr {$y - [[$inst getMaster] getHeight] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
        set y [expr {$y - $::env(FLOORPLAN_MACRO_GAP)}]
      }
    } else {
      # Both SRAMs sit against the north edge, in its corners, and their pins face each other across
      # the channel between them, from which the data path runs south.
      lassign $srams west east
      set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
      set width [expr {[[$east getMaster] getWidth] / double($dbu)}]
      # Placement snaps to the track grid, so one track of margin keeps the SRAMs inside the core.
      set y [expr {$core_y1 - $height - 0.048}]
      place_macro -macro_name [$west getName] -location [list $core_x0 $y] -orientation MY
      place_macro -macro_name [$east getName] -location [list [expr {$core_x1 - $width - 0.048}] $y] -orientation R0
    }
  }
}

foreach inst $srams {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# TAPS
# Rows are cut a halo's width around each SRAM, and the cut rows keep their end caps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# MACRO KEEP-OUTS
# A hard blockage one halo around each SRAM keeps cells off the pin edge, where the router needs room to reach
# the pins and hold buffers are added later.
foreach inst $srams {
  set box [$inst getBBox]
  set pad [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $pad)}] [expr {max([$core yMin], [$box yMin] - $pad)}] \
    [expr {min([$core xMax], [$box xMax] + $pad)}] [expr {min([$core yMax], [$box yMax] + $pad)}]
}

# PINS
# Ports are placed by edge from where their data comes and goes in the top's floorplan, each group in
# a region given as side:start-end in um.
proc pin_group {side start end patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  set names [lsort -dictionary $names]
  set_io_pin_constraint -region $side:$start-$end -pin_names $names
}

proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

set middle [expr {($die_x0 + $die_x1) / 2.0}]
# The clock pin is one track wide, on an M5 track and inside the outline, and no pin takes the tracks
# beside it. A pin past the outline stretches the abstract's obstructions over every edge pin, and a
# wider one needs 72 nm of space, so the top's router found no access to the partitions' pins.
set clock_x [on_track $middle]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_y0] -pin_size {0.024 0.2} -force_to_die_boundary
set exclude [list -exclude bottom:[expr {$clock_x - 0.5}]-[expr {$clock_x + 0.5}]]
set pins_placed 0

switch $level {
  hca_tag_bank {
    set logic_x [expr {$core_x0 + [[[lindex $srams 0] getMaster] getWidth] / double($dbu) + $halo}]
    set east [expr {$die_x1 - 1}]
    # South: the snoop channel next to the SRAMs' address pins, control around the clock, and the
    # bus-interface channel toward the east, where the bus interface lies.
    pin_group bottom $logic_x [expr {$middle - 1}] {snp_* cresp_* presp_*}
    pin_group bottom [expr {$middle + 1}] [expr {$middle + 10}] {rst_n cfg_* online scan_en scan_in* scan_out* par_err_* evt_*}
    pin_group bottom [expr {$middle + 10}] $east {bq_* fill_done_* co_left_* iv_credit}
    # North: core lookups, responses and data-array core reads from and to the router
    pin_group top $logic_x $east {lkp_* rsp_* da_*}
  }
  hca_bus_if {
    if {[info exists ::env(FLOORPLAN_PIN_REFERENCE)]} {
      # Revision B keeps revision A's north, south and west pins in place and its east pins at their
      # heights, so they are copied from revision A's floorplan. The clock pin is copied too, 6.6 um east
      # of this outline's middle, because revision A's fabric data pins take every other track there and
      # the clock needs the tracks beside it free.
      set reference [odb::dbDatabase_create]
      odb::read_db $reference $::env(FLOORPLAN_PIN_REFERENCE)
      set reference_block [[$reference getChip] getBlock]
      set reference_x1 [[$reference_block getDieArea] xMax]
      foreach bterm [$reference_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMax] == $reference_x1} {
          set x $die_x1
        }
        place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
          -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] -force_to_die_boundary
      }
      odb::dbDatabase_destroy $reference
      set pins_placed 1
    } else {
      set sram_y [expr {[[[lindex $srams 0] getBBox] yMin] / double($dbu) - $halo}]
      # South: the 256-bit data paths straight above the top's fabric data pins, which span
      # FLOORPLAN_DATA_PINS, and the fabric's address and response channel east of them.
      lassign $::env(FLOORPLAN_DATA_PINS) data_x0 data_x1
      set data_middle [expr {($data_x0 + $data_x1) / 2.0}]
      pin_group bottom $data_x0 $data_middle {din_*}
      pin_group bottom $data_middle $data_x1 {dout_*}
      pin_group bottom [expr {$data_x1 + 1}] [expr {$die_x1 - 1}] {snp_* cresp_* presp_* req_*}
      # West: the four bank channels, with reset, configuration, scan and events above them
      pin_group left 1 [expr {$sram_y - 16}] {bq_* fill_done_* co_left_* iv_credit*}
      pin_group left [expr {$sram_y - 15}] $sram_y {rst_n cfg_* scan_en scan_in* scan_out* evt_*}
      # East: both data paths and the data-array commands below the east SRAM, from south to north in the
      # order of the top's east pins, so that no wire crosses another in the east band. The span starts
      # 10 um up, because the south pins' registers crowd the corner and the lowest data inputs missed
      # setup there in revision B.
      set east_pins {}
      foreach pattern {dr_* dw_* dac_*} {
        set group {}
        foreach bterm [$block getBTerms] {
          if {[string match $pattern [$bterm getName]]} {
            lappend group [$bterm getName]
          }
        }
        lappend east_pins {*}[lsort -dictionary $group]
      }
      set east_start 10.0
      set step [expr {($sram_y - $east_start) / ([llength $east_pins] - 1)}]
      set index 0
      foreach name $east_pins {
        set y [on_track [expr {$east_start + $index * $step}]]
        place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -pin_size {0.084 0.024} -force_to_die_boundary
        incr index
      }
    }
  }
}
if {!$pins_placed} {
  place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks {*}$exclude
}

# UTILIZATION
set area [area_summary]
set target $::env(FLOORPLAN_UTILIZATION)
puts [format "utilization %.1f%% (target %s%%): cells %.1f um2 in %d, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  [dict get $area utilization] $target [dict get $area cells] [dict get $area count] \
  [dict get $area taps] [dict get $area macros] [dict get $area core]]
if {[dict get $area utilization] > $target} {
  utl::warn FLW 2 "synthesized cells exceed the floorplan's utilization target"
}

save_stage 2_1_floorplan
