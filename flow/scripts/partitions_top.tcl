# PARTITION VIEWS
# One abstract per partition, and one timing view per corner, which may be the
# same file for every corner while the partitions are placeholders.
proc read_partition_lefs {} {
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
}

proc read_partition_libs {corners} {
  foreach corner $corners {
    foreach lib $::env(PARTITION_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_top_stage {db} {
  global build
  read_corners $::env(CORNERS)
  read_partition_libs $::env(CORNERS)
  read_db $build/$db
  set_rc
  set_cell_limits
  source $::env(SDC_FILE)
}

# CLOCK INSERTION
# The clock tree inside a partition, in ps, from the clock tree path that its
# timing view gives at the clock pin for the corner: the longest (max) or the
# shortest (min).
proc partition_insertion {master corner {side max}} {
  foreach lib $::env(PARTITION_LIBS_$corner) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
      continue
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1ns"?} $text]} {
      set scale 1000.0
    }
    # Each clock tree path group runs to the next timing keyword.
    set values {}
    set key ${side}_clock_tree_path
    set start [string first $key $text]
    while {$start >= 0} {
      set end [string first timing $text [expr {$start + 19}]]
      set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      foreach {match list} [regexp -all -inline {values ?\( ?"([^"]*)"} [regsub -all {\s+} $group " "]] {
        foreach value [split $list ", "] {
          if {$value ne ""} {
            lappend values [expr {$value * $scale}]
          }
        }
      }
      set start [string first $key $text [expr {$start + 19}]]
    }
    if {![llength $values]} {
      error "partitions_top: $lib gives $master no $key"
    }
    return [tcl::mathfunc::$side {*}$values]
  }
  error "partitions_top: no $corner view holds $master"
}
