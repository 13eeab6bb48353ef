set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set macros $::env(MACROS)
set vts {LVT RVT SLVT}

set_thread_count $::env(THREADS)

# Signoff picks the mode by this variable, and the flow works in the functional one.
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

# TECHNOLOGY AND CELLS
proc read_platform {} {
  global platform vts macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# LIBERTY BY CORNER
# The SRAM views are typical only, so every corner reads the same one.
set corner_files {slow SS fast FF typical TT}

proc read_corners {corners} {
  global lib_dir vts macros corner_files platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_files $corner]
    foreach vt $vts {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# PARASITIC ESTIMATES
# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average.
proc set_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# DONT USE
# Scan flops stay free for sizing once the scan stage has placed them.
proc set_cell_limits {} {
  set cells {}
  foreach pattern $::env(DONT_USE) {
    if {![string match SDF* $pattern]} {
      lappend cells $pattern
    }
  }
  set_dont_use $cells
}

# STAGE START
proc load_stage {db {corners ""}} {
  global build
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  read_corners $corners
  read_db $build/$db
  set_rc
  set_cell_limits
  source $::env(SDC_FILE)
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# REPORTS
# Logic cells are the core cells other than taps and fill.
proc is_logic {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set taps 0.0
  set macro_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[is_logic $master]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set used [expr {$cells + $taps + $macro_area}]
  return [dict create core $core_um2 cells $cells taps $taps macros $macro_area count $count \
    utilization [expr {100.0 * $used / $core_um2}]]
}
