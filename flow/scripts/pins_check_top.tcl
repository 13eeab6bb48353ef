lassign $argv reference revised

proc read_pins {path} {
  set pins {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line side name x y
    dict set pins $name [list $side $x $y]
  }
  close $file
  return $pins
}

set before [read_pins $reference]
set after [read_pins $revised]
set faults {}
if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
  lappend faults "the two revisions have different ports"
}

# North, south and west pins in place, east pins at their heights
set east_before {}
set east_after {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    continue
  }
  lassign $place side x y
  lassign [dict get $after $name] new_side new_x new_y
  if {$side ne $new_side} {
    lappend faults "$name moved from the $side edge to the $new_side edge"
  } elseif {$side eq "east"} {
    lappend east_before [list $name $y]
    lappend east_after [list $name $new_y]
    if {abs($new_y - $y) > 0.0005} {
      lappend faults "$name moved from y $y to $new_y"
    }
  } elseif {abs($new_x - $x) > 0.0005 || abs($new_y - $y) > 0.0005} {
    lappend faults "$name moved from ($x, $y) to ($new_x, $new_y)"
  }
}

# East pins in the same order from south to north
set order_before [lmap pin [lsort -real -index 1 $east_before] {lindex $pin 0}]
set order_after [lmap pin [lsort -real -index 1 $east_after] {lindex $pin 0}]
if {$order_before ne $order_after} {
  lappend faults "the east pins changed their order"
}

if {[llength $faults]} {
  puts "pins_check_top: [llength $faults] faults between $reference and $revised"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  exit 1
}
puts "pins_check_top: [dict size $before] pins, north, south and west in place, [llength $east_before] east pins in order and at their heights"
