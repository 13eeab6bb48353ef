lassign $argv ports_file output_dir
set outlines [lrange $argv 2 end]
file mkdir $output_dir

# PIN SIDES
# Every clock pin is at the middle of the south edge. Ports not listed go south.
set sides {
  hca_tag_bank {north {lkp_* rsp_* da_*}}
  hca_bus_if   {east {dac_* dw_* dr_*} west {bq_* fill_done_* co_left_* iv_credit* rst_n cfg_* scan_* evt_*}}
}
set pin_layer {north M5 south M5 east M4 west M4}
set track_pitch {M4 0.048 M5 0.048}
set pin_depth 0.4
set edge_margin 1.0

# Clock insertion, setup, hold and clock-to-output at the pins in ps by
# corner. The insertion is the one of the bank's first tree at the slow
# corner, and the fast corner takes 60% of every figure.
set corner_figures {
  slow {280 -240 290 400}
  fast {170 -146 176 240}
}

# PORT LISTS
set modules {}
set module ""
set source [open $ports_file]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
    dict set modules $module {}
  } elseif {$module ne "" && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    set width [expr {$msb eq "" ? 0 : abs($msb - $lsb) + 1}]
    dict lappend modules $module [list $name $direction $width [expr {$lsb eq "" ? 0 : min($msb, $lsb)}]]
  }
}
close $source

proc side_of {module name} {
  if {$name eq "clk"} {
    return south
  }
  foreach {side patterns} [dict get $::sides $module] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return south
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# PIN LISTS
# A partition whose floorplan exists gives its real pins (flow/scripts/stub_pins_top.tcl), so that
# the top's routing meets the real pin order. The others get their pins spread evenly by side.
proc read_pin_list {path module width height} {
  set pins {}
  set source [open $path]
  while {[gets $source line] >= 0} {
    switch [lindex $line 0] {
      outline {
        lassign [lrange $line 1 2] list_width list_height
        if {abs($list_width - $width) > 0.001 || abs($list_height - $height) > 0.001} {
          error "stub_views_top: $path gives $module $list_width x $list_height, the floorplan needs $width x $height"
        }
      }
      core {
        dict set pins "" [lrange $line 1 4]
      }
      pin {
        lassign [lrange $line 1 3] name direction layer
        dict lappend pins $name [list $direction $layer [lrange $line 4 7]]
      }
    }
  }
  close $source
  if {![dict exists $pins ""]} {
    error "stub_views_top: $path has no core line"
  }
  return $pins
}

foreach outline $outlines {
  lassign [split $outline :] module width height pin_list
  if {![dict exists $modules $module]} {
    error "stub_views_top: $module is not in $ports_file"
  }
  # A partition's real views bring its supply pins into the port list, and the placeholder draws its own.
  set ports [lmap port [dict get $modules $module] {expr {[lindex $port 0] in {VDD VSS} ? [continue] : $port}}]

  # BITS BY EDGE
  set bits {north {} south {} east {} west {}}
  foreach port $ports {
    lassign $port name direction bus_width lsb
    if {$name eq "clk"} {
      continue
    }
    set side [side_of $module $name]
    if {$bus_width == 0} {
      dict lappend bits $side $name
    } else {
      for {set bit $lsb} {$bit < $lsb + $bus_width} {incr bit} {
        dict lappend bits $side "$name\[$bit\]"
      }
    }
  }

  # LEF
  set lef [open $output_dir/$module.lef w]
  puts $lef "# Placeholder abstract written by flow/scripts/stub_views_top.tcl"
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO $module\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $module 0 0 ;"
  puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
  set directions {}
  foreach port $ports {
    dict set directions [lindex $port 0] [string toupper [lindex $port 1]]
  }
  proc pin_rect {side layer position width height depth} {
    switch $side {
      south { set box [list [expr {$position - 0.012}] 0 [expr {$position + 0.012}] $depth] }
      north { set box [list [expr {$position - 0.012}] [expr {$height - $depth}] [expr {$position + 0.012}] $height] }
      west  { set box [list 0 [expr {$position - 0.012}] $depth [expr {$position + 0.012}]] }
      east  { set box [list [expr {$width - $depth}] [expr {$position - 0.012}] $width [expr {$position + 0.012}]] }
    }
    return [lmap value $box {format %.3f $value}]
  }
  if {$pin_list ne ""} {
    set listed [read_pin_list $pin_list $module $width $height]
    set core [dict get $listed ""]
    dict unset listed ""
    set expected [concat clk {*}[dict values $bits]]
    set missing [lmap name $expected {expr {[dict exists $listed $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $listed] {expr {$name in $expected ? [continue] : $name}}]
    if {[llength $missing] || [llength $extra]} {
      error "stub_views_top: $pin_list lacks [llength $missing] ports of $module ([lrange $missing 0 3]) and has [llength $extra] others ([lrange $extra 0 3])"
    }
    foreach name $expected {
      set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
      set shapes [dict get $listed $name]
      puts $lef "  PIN $name\n    DIRECTION [lindex $shapes 0 0] ;\n    USE $use ;\n    PORT"
      foreach shape $shapes {
        lassign $shape direction layer box
        puts $lef "      LAYER $layer ;\n        RECT $box ;"
      }
      puts $lef "    END\n  END $name"
    }
    set spread_sides {}
  } else {
    set core [list $pin_depth $pin_depth [expr {$width - $pin_depth}] [expr {$height - $pin_depth}]]
    set clock_x [snap [expr {$width / 2.0}] 0.048]
    puts $lef "  PIN clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER M5 ;"
    puts $lef "        RECT [pin_rect south M5 $clock_x $width $height $pin_depth] ;\n    END\n  END clk"
    set spread_sides {north south east west}
  }
  foreach side $spread_sides {
    set names [dict get $bits $side]
    set count [llength $names]
    if {$count == 0} {
      continue
    }
    set layer [dict get $pin_layer $side]
    set pitch [dict get $track_pitch $layer]
    set length [expr {$side in {north south} ? $width : $height}]
    set step [expr {($length - 2 * $edge_margin) / $count}]
    if {$step < 2 * $pitch} {
      error "stub_views_top: $count pins on the $side edge of $module need [expr {2 * $pitch * $count}] um"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name [lindex $names $index]
      set position [snap [expr {$edge_margin + ($index + 0.5) * $step}] $pitch]
      if {$side eq "south" && abs($position - $clock_x) < 2 * $pitch} {
        set position [expr {$position + 2 * $pitch}]
      }
      set base [lindex [split $name {[}] 0]
      puts $lef "  PIN $name\n    DIRECTION [dict get $directions $base] ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
      puts $lef "        RECT [pin_rect $side $layer $position $width $height $pin_depth] ;\n    END\n  END $name"
    }
  }

  # Supply straps on M6, as the partitions' own grids end there
  lassign $core core_left core_bottom core_right core_top
  foreach net {VDD VSS} use {POWER GROUND} offset {1.0 3.7} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + 0.3 < $height} {set y [expr {$y + 5.4}]} {
      puts $lef "        RECT [format %.3f $core_left] [format %.3f $y] [format %.3f $core_right] [format %.3f [expr {$y + 0.288}]] ;"
    }
    puts $lef "    END\n  END $net"
  }

  # Obstructions
  # With real pins the partition is blocked over its core's width and its
  # whole height on M1 to M6, as in the abstract that its own flow writes.
  puts $lef "  OBS"
  if {$pin_list ne ""} {
    foreach layer {M1 M2 M3 M4 M5 M6} {
      puts $lef "    LAYER $layer ;\n      RECT [format %.3f $core_left] 0.000 [format %.3f $core_right] [format %.3f $height] ;"
    }
  } else {
    foreach layer {M1 M2 M3} {
      puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [format %.3f $width] [format %.3f $height] ;"
    }
    foreach layer {M4 M5 M6} {
      puts $lef "    LAYER $layer ;\n      RECT [lmap value $core {format %.3f $value}] ;"
    }
  }
  puts $lef "  END\nEND $module\n\nEND LIBRARY"
  close $lef

  # LIBERTY
  # Every partition port is registered inside, so one setup and one
  # clock-to-output figure per pin and corner stand in for the real views.
  # As in a written timing model, they count from the clock pin and take in
  # the partition's own clock tree.
  foreach corner {slow fast} {
    lassign [dict get $corner_figures $corner] insertion setup hold clock_to_output
    set lib [open $output_dir/${module}_$corner.lib w]
    puts $lib "/* Placeholder timing view written by flow/scripts/stub_views_top.tcl */"
    puts $lib "library (${module}_stub_$corner) \{"
    puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
    puts $lib "  capacitive_load_unit (1, ff);\n  leakage_power_unit : \"1nW\";\n  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  nom_process : 1;\n  nom_voltage : [dict get {slow 0.63 fast 0.77} $corner];\n  nom_temperature : [dict get {slow 100 fast 0} $corner];"
    foreach key {input_threshold_pct output_threshold_pct} {
      puts $lib "  ${key}_rise : 50;\n  ${key}_fall : 50;"
    }
    puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
    puts $lib "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
    set widths [lsort -integer -unique [lmap port $ports {lindex $port 2}]]
    foreach bus_width $widths {
      if {$bus_width > 0} {
        puts $lib "  type (bus$bus_width) { base_type : array; data_type : bit; bit_width : $bus_width; bit_from : [expr {$bus_width - 1}]; bit_to : 0; downto : true; }"
      }
    }
    puts $lib "  cell ($module) \{\n    area : [expr {$width * $height}];\n    interface_timing : true;"
    puts $lib "    pin (clk) \{ direction : input; clock : true; capacitance : 2.0;"
    foreach type {min_clock_tree_path max_clock_tree_path} {
      puts $lib "      timing () { timing_type : $type; cell_rise (scalar) { values (\"$insertion\"); } cell_fall (scalar) { values (\"$insertion\"); } }"
    }
    puts $lib "    \}"
    foreach port $ports {
      lassign $port name direction bus_width
      if {$name eq "clk"} {
        continue
      }
      set open [expr {$bus_width > 0 ? "bus ($name) \{ bus_type : bus$bus_width;" : "pin ($name) \{"}]
      if {$direction eq "input"} {
        puts $lib "    $open direction : input; capacitance : 1.0;"
        puts $lib "      timing () { related_pin : clk; timing_type : setup_rising; rise_constraint (scalar) { values (\"$setup\"); } fall_constraint (scalar) { values (\"$setup\"); } }"
        puts $lib "      timing () { related_pin : clk; timing_type : hold_rising; rise_constraint (scalar) { values (\"$hold\"); } fall_constraint (scalar) { values (\"$hold\"); } }"
      } else {
        puts $lib "    $open direction : output; max_capacitance : 40;"
        puts $lib "      timing () { related_pin : clk; timing_type : rising_edge;"
        puts $lib "        cell_rise (scalar) { values (\"$clock_to_output\"); } cell_fall (scalar) { values (\"$clock_to_output\"); }"
        puts $lib "        rise_transition (scalar) { values (\"25\"); } fall_transition (scalar) { values (\"25\"); } }"
      }
      puts $lib "    \}"
    }
    puts $lib "  \}\n\}"
    close $lib
  }
  set source [expr {$pin_list eq "" ? "spread by side" : "from $pin_list"}]
  puts "stub_views_top: $module $width x $height, pins [dict map {side names} $bits {llength $names}], $source"
}
