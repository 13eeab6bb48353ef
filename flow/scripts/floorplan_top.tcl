source flow/common.tcl
source flow/scripts/partitions_top.tcl

# REVISION
# Revision A is the west band, four banks, the channels, the 110 um bus
# interface and the east band: 16 + 4 x 66 + 3 x 2 + 10 + 110 + 10 = 416 um.
# Revision B gives up the east 13.2 um (3.2% of that) for the neighbour, and
# the bus interface and the east band move west with the edge.
set revision $::env(REVISION)
set die_width [dict get {A 416.0 B 402.8} $revision]
set die_height 220.0

# REGIONS (um, origin SW)
set west_band_right 16.0
set south_band_top 24.0
set north_band_bottom 200.0
set east_band_left [expr {$die_width - 10.0}]

# The banks stand 2 um apart, which leaves 10 um between bank 3 and the bus
# interface. About 350 wires climb that channel to the bus interface's west
# pins, which a 4 um channel could not hold at global route.
set bank_width 66.0
set bank_pitch 68.0
set bus_if_left [expr {$west_band_right + 3 * $bank_pitch + $bank_width + 10.0}]
set bus_if_box [list $bus_if_left $south_band_top $east_band_left 210.0]

# DESIGN
# Both revisions are built from the netlist of revision A.
read_platform
read_partition_lefs
read_corners slow
read_partition_libs slow
read_verilog $::env(NETLIST)
link_design $level
source $::env(SDC_FILE)

# DIE AND ROWS
# The rows stop two row heights short of the die edge, so that the outer
# rails lie inside the die and can take their vias.
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# PARTITIONS
proc check_outline {instance box} {
  set master [$instance getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set planned_width [expr {[lindex $box 2] - [lindex $box 0]}]
  set planned_height [expr {[lindex $box 3] - [lindex $box 1]}]
  if {abs($width - $planned_width) > 0.001 || abs($height - $planned_height) > 0.001} {
    error "floorplan_top: [$instance getName] is $width x $height, the floorplan needs $planned_width x $planned_height"
  }
}

set bank_by_name {}
set bus_ifs {}
foreach instance [$block getInsts] {
  switch [[$instance getMaster] getName] {
    hca_tag_bank { dict set bank_by_name [$instance getName] $instance }
    hca_bus_if { lappend bus_ifs $instance }
  }
}
if {[dict size $bank_by_name] != 4 || [llength $bus_ifs] != 1} {
  error "floorplan_top: found [dict size $bank_by_name] tag banks and [llength $bus_ifs] bus interfaces"
}
set banks [lmap name [lsort -dictionary [dict keys $bank_by_name]] {dict get $bank_by_name $name}]

# A partition's origin goes to the nearest point of the 48 nm grid that the
# M4 and M5 tracks share in the top and in the partitions. Off that grid its
# pins miss the top's tracks, and the router finds no access to them.
proc on_tracks {location} {
  lmap value $location {expr {round($value / 0.048) * 0.048}}
}

# Banks in name order from the west, all in one orientation
set index 0
foreach bank $banks {
  set x [expr {$west_band_right + $index * $bank_pitch}]
  set box [list $x $south_band_top [expr {$x + $bank_width}] $north_band_bottom]
  check_outline $bank $box
  place_macro -macro_name [$bank getName] -location [on_tracks [lrange $box 0 1]] -orientation R0 -exact
  $bank setPlacementStatus FIRM
  incr index
}
set bus_if [lindex $bus_ifs 0]
check_outline $bus_if $bus_if_box
place_macro -macro_name [$bus_if getName] -location [on_tracks [lrange $bus_if_box 0 1]] -orientation R0 -exact
$bus_if setPlacementStatus FIRM

# KEEP-OUTS
# The top's own cells stay in the bands. Each partition and each channel
# between two neighbours is kept free: rows are cut under it and a hard
# blockage covers it.
proc box_of {instance} {
  set box [$instance getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set partitions [lsort -real -index 1 [lmap instance [concat $banks $bus_if] {list $instance {*}[box_of $instance]}]]
set keep_outs [lmap partition $partitions {lrange $partition 1 4}]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lassign [lindex $partitions [expr {$index - 1}]] west west_x0 west_y0 west_x1 west_y1
  lassign [lindex $partitions $index] east east_x0 east_y0 east_x1 east_y1
  lappend keep_outs [list $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [expr {min($west_y1, $east_y1)}]]
}

proc cut_rows_under {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $top || [$row_box yMax] <= $bottom} {
      continue
    }
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set row_right [$row_box xMax]
    odb::dbRow_destroy $row
    set pieces {}
    if {$left > $origin_x} {
      lappend pieces [list $origin_x $left]
    }
    if {$right < $row_right} {
      lappend pieces [list $right $row_right]
    }
    set part 0
    foreach piece $pieces {
      lassign $piece start end
      set start [expr {$origin_x + (($start - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($end - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$part $site $start $origin_y $orient HORIZONTAL $sites $site_width
      }
      incr part
    }
  }
}

foreach box $keep_outs {
  cut_rows_under $box
  create_blockage -region $box
}

# PINS
source $::env(PINS_TCL)

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# REPORT
set report [open $build/floorplan.txt w]
puts $report "revision $revision die 0 0 $die_width $die_height"
foreach partition $partitions {
  set instance [lindex $partition 0]
  puts $report "[$instance getName] [[$instance getMaster] getName] [lrange $partition 1 4]"
}
foreach box $keep_outs {
  puts $report "keep-out $box"
}
close $report

save_stage 2_1_floorplan
