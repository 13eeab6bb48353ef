source flow/common.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]

# TRUNK PLAN
# clk runs from its pin at the SW corner east along the middle of the south
# band, and each partition takes a branch north to the clock pin at the middle
# of its south edge. Repeaters stand at a fixed pitch on the trunk and at
# every branch point.
set trunk_y 12.0
set repeater_pitch 60.0
set repeater_cell BUFx12f_ASAP7_75t_R

proc center {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_net [[$block findBTerm clk] getNet]
lassign [center [[$block findBTerm clk] getBBox]] root_x root_y

# Partition clock pins, found as the block pins that the clock net reaches
set branches {}
set flops 0
set gates 0
foreach iterm [$clock_net getITerms] {
  set instance [$iterm getInst]
  set master [$instance getMaster]
  if {[$master isBlock]} {
    lassign [center [$iterm getBBox]] x y
    dict set branches [$instance getName] [list [$master getName] $x $y]
  } elseif {[string match ICG* [$master getName]]} {
    incr gates
  } else {
    incr flops
  }
}
if {[dict size $branches] != 5} {
  error "clock_trunk_top: clk reaches [dict size $branches] partitions, not 5"
}

set report [open $build/clock_trunk.txt w]
puts $report "root clk at ($root_x, $root_y), trunk at y = $trunk_y"
puts $report "top sinks on clk: $flops registers, $gates clock gates"
puts $report ""
puts $report [format "%-24s %-13s %9s %9s %11s %11s" branch master pin_x pin_y trunk_um total_um]
set farthest 0.0
set ordered [lsort -real -index 2 [lmap {name branch} $branches {list $name {*}$branch}]]
foreach entry $ordered {
  lassign $entry name master x y
  set along [expr {abs($x - $root_x)}]
  set total [expr {abs($trunk_y - $root_y) + $along + abs($y - $trunk_y)}]
  set farthest [expr {max($farthest, $along)}]
  puts $report [format "%-24s %-13s %9.2f %9.2f %11.2f %11.2f" $name $master $x $y $along $total]
}

# Repeater sites: the pitch along the trunk and each branch point
set sites {}
for {set x [expr {$root_x + $repeater_pitch}]} {$x < $root_x + $farthest} {set x [expr {$x + $repeater_pitch}]} {
  lappend sites [list [format %.2f $x] $trunk_y trunk]
}
foreach entry $ordered {
  lassign $entry name master x y
  lappend sites [list [format %.2f $x] [format %.2f [expr {($trunk_y + $y) / 2}]] $name]
}
puts $report ""
puts $report "planned $repeater_cell sites (x, y, serves)"
foreach site [lsort -real -index 0 $sites] {
  puts $report "  $site"
}
close $report
