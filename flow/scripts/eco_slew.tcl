source flow/common.tcl

# SLEW REPEATERS
# A threshold swap cannot help a far load whose driver is already SLVT. In run P47 (revision B) the
# sign-off run read two scan inputs over its 320 ps limit at SS, co_link[64]_reg/SI (353 ps, driven by
# read_entry[9]_reg/QN 95 um away) and read_entry[87]_reg/SI (328 ps), both driven by SLVT flops. Each
# net with input pins over ECO_SLEW_LIMIT ps at the slow corner gets one ECO_SLEW_BUFFER halfway between
# its driver and the far ones among those pins, and the buffer drives only them; the driver keeps its
# other loads.
# Extraction drops the router's patches from the database it reads, so this session only finds the pins,
# and eco_slew_apply.tcl places and routes the buffers on the routed database in a session of its own.
set ::clock_tree_built 1
load_stage 5_2_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_slew_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_2_slew_start.spef
}

proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Slow input pins, by net.
set slow {}
set slews {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_slew: pin $name not found"
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_SLEW_LIMIT)} {
      dict lappend slow [[$iterm getNet] getName] $iterm
      dict set slews $name $slew
    }
  }
}

set fixes [open $build/5_2_slew_fixes.txt w]
dict for {net_name pins} $slow {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco_slew: net $net_name has no driving cell pin"
  }
  lassign [pin_location $driver] dx dy
  # Only the far pins move behind the buffer: those at least half as far from the driver as the farthest.
  # The near ones stay on the driver, whose wire then ends at the buffer.
  set far 0.0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set pins [lmap iterm $pins {
    lassign [pin_location $iterm] x y
    expr {abs($x - $dx) + abs($y - $dy) >= $far / 2 ? $iterm : [continue]}
  }]
  set xs 0.0
  set ys 0.0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {($dx + $xs / [llength $pins]) / 2}]
  set y [expr {($dy + $ys / [llength $pins]) / 2}]
  set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  puts $fixes [list $net_name $x $y $driver_name [lmap name $names {list $name [dict get $slews $name]}]]
  puts [format "eco_slew: %s from %s, %s" $net_name $driver_name [join [lmap name $names {format "%s %.1f ps" $name [dict get $slews $name]}] ", "]]
}
close $fixes
