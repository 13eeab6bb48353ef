# EDGE SPANS (um)
# Each span gives the centres of its first and last pin. North and south pins
# stay west of 362.52 um, the 90% mark of revision B's width (0.9 x 402.8), so
# both revisions share their coordinates. The core pins end over bank 3's east
# edge (286 um), west of the bus interface, whose revision B outline reaches
# into the north band. The fabric data pins lie below the bus interface from
# its west edge (296 um), and 362.46 um is the last M5 track whose pin lies
# wholly west of the mark. East pins keep their heights in both revisions and
# follow the east edge.
set north_south_limit 362.5
set pin_rows {
  north {layer M5 start 18.0  end 286.0  patterns {core0_* core1_* core2_* core3_*}}
  south {layer M5 start 20.0  end 276.0  patterns {fab_snp_* fab_cresp_* fab_presp_* fab_online fab_req_*}}
  south {layer M5 start 296.0 end 362.46 patterns {fab_din_* fab_dout_*}}
  west  {layer M4 start 4.0   end 216.0  patterns {rst_n clk_axi_en scan_en scan_in* scan_out* axi_*}}
  east  {layer M4 start 26.0  end 174.0  patterns {da_r* da_w*}}
  east  {layer M4 start 178.0 end 198.0  patterns {da_b0_* da_b1_* da_b2_* da_b3_*}}
}
set clock_pin {name clk layer M5 x 8.0}
set track {M4 {0.012 0.048} M5 {0.012 0.048}}
set pin_length 0.4
set pin_width 0.024

proc snap_to_track {value layer} {
  lassign [dict get $::track $layer] offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Bits of a bus sort by index, buses and scalars by name
proc pin_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set by_name [string compare $base_a $base_b]
  if {$by_name != 0} {
    return $by_name
  }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set placed {}
foreach {side row} $pin_rows {
  set layer [dict get $row layer]
  set names {}
  foreach pattern [dict get $row patterns] {
    set matched [lsort -command pin_order [lsearch -all -inline -glob $signal_ports $pattern]]
    if {![llength $matched]} {
      error "top_pins: no port matches $pattern"
    }
    foreach name $matched {
      if {![dict exists $placed $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  set start [dict get $row start]
  set end [dict get $row end]
  set step [expr {($end - $start) / ([llength $names] - 1)}]
  set pitch [lindex [dict get $track $layer] 1]
  if {$step < 2 * $pitch} {
    error "top_pins: [llength $names] pins on $side from $start to $end are closer than two $layer tracks"
  }
  puts [format "top_pins: %s %.2f to %.2f um, %d pins at %.3f um" $side $start $end [llength $names] $step]
  set index 0
  foreach name $names {
    # Nearest track, kept inside the span
    set along [snap_to_track [expr {$start + $index * $step}] $layer]
    if {$along < $start - 0.0005} {
      set along [expr {$along + $pitch}]
    } elseif {$along > $end + 0.0005} {
      set along [expr {$along - $pitch}]
    }
    switch $side {
      north { set location [list $along $die_top] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_right $along] }
    }
    if {$side in {north south} && $along > $north_south_limit} {
      error "top_pins: $name at x $along is east of $north_south_limit"
    }
    set size [expr {$side in {north south} ? [list $pin_width $pin_length] : [list $pin_length $pin_width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $name $side
    incr index
  }
}

# Clock at the SW corner
set location [list [snap_to_track [dict get $clock_pin x] M5] 0]
place_pin -pin_name [dict get $clock_pin name] -layer [dict get $clock_pin layer] -location $location \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary
dict set placed [dict get $clock_pin name] south

# PIN REPORT
# One line a pin with its edge and centre as placed, for the revision check
set pin_report [open $::env(BUILD_DIR)/pins.txt w]
foreach name [lsort -dictionary [dict keys $placed]] {
  set box [[$block findBTerm $name] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $pin_report [format "%-5s %-24s %9.3f %9.3f" [dict get $placed $name] $name $x $y]
}
close $pin_report

set unplaced [lmap name $signal_ports {expr {[dict exists $placed $name] ? [continue] : $name}}]
if {[llength $unplaced]} {
  error "top_pins: no edge for [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}
foreach side {north south east west} {
  puts "top_pins: $side [dict size [dict filter $placed value $side]] pins"
}
