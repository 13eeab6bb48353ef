source flow/common.tcl

# Each corner's view is written in a session of its own, since with several corners loaded every view
# would get the slow clock-to-output. The driving cell stays out, or it would be counted into every arc.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::writing_views 1
load_stage 6_final.odb $corner
read_spef -corner $corner $build/6_final.spef

file mkdir $build/views
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# LIMITS
# The model has no slew or load limit of its own, so the top would leave a partition's input on a
# wire of any length (P39 routed 1.5 ns onto an input of the bus interface) and load its outputs past
# the tables. Every input takes the standard cells' max_transition (VIEWS_MAX_TRANSITION, which the
# library's default_max_transition gives outputs too), and every output the largest load that its
# delay tables were written for.
set path $build/views/${level}_$corner.lib
set stream [open $path]
set text [read $stream]
close $stream
set loads {}
foreach {match name index} [regexp -all -inline {lu_table_template\(([^)]+)\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text] {
  lappend loads [tcl::mathfunc::max {*}[split [string map {" " ""} $index] ,]]
}
if {![llength $loads]} {
  utl::error FLW 61 "$path has no load table template"
}
set max_load [tcl::mathfunc::min {*}$loads]
set limit $::env(VIEWS_MAX_TRANSITION)
set inputs 0
set outputs 0
set lines {}
foreach line [split $text \n] {
  lappend lines $line
  if {[regexp {^(\s*)time_unit\s*:} $line -> indent]} {
    set lines [linsert $lines end-1 "${indent}default_max_transition : $limit;"]
  } elseif {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
    lappend lines "${indent}max_transition : $limit;"
    incr inputs
  } elseif {[regexp {^(\s*)direction\s*:\s*output\s*;} $line -> indent]} {
    lappend lines "${indent}max_capacitance : $max_load;"
    incr outputs
  }
}
if {$inputs == 0 || $outputs == 0} {
  utl::error FLW 62 "$path: $inputs inputs and $outputs outputs took limits"
}
set stream [open $path w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "views: $path, $inputs inputs at $limit ps, $outputs outputs at $max_load fF"
if {$corner eq "slow"} {
  # Every obstruction of the abstract is the block's bounding box, so a shape past the outline buries the
  # edge pins and the top's router finds no access to them (DRT-0073).
  set block [ord::get_db_block]
  set bbox [$block getBBox]
  set die [$block getDieArea]
  if {[$bbox xMin] < [$die xMin] || [$bbox yMin] < [$die yMin] || [$bbox xMax] > [$die xMax] || [$bbox yMax] > [$die yMax]} {
    utl::error FLW 60 [format "shapes reach %.3f %.3f %.3f %.3f, past the outline" [expr {[$bbox xMin] / 1000.0}] \
      [expr {[$bbox yMin] / 1000.0}] [expr {[$bbox xMax] / 1000.0}] [expr {[$bbox yMax] / 1000.0}]]
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
