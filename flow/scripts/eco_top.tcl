source flow/common.tcl
source flow/scripts/partitions_top.tcl

# HOLD AND SETUP AT THE TOP
# Each corner is read in a session of its own, since with both loaded clk_axi takes the slow
# corner's latency up to its gate at the fast one too. The fast session extracts the routed top and
# lists the hold misses, and the slow session reads the same parasitics for their setup slack.
set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set ::clock_tree_built 1
read_corners $corner
read_partition_libs $corner
read_db $build/$from.odb
set_rc
set block [ord::get_db_block]

# Trunk nets carry their drivers' names, which a SPEF misreads as pins (see final_top.tcl).
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

if {$corner eq "fast"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${to}_start.spef
}
read_spef -corner $corner $build/${to}_start.spef

# The port budgets count from the registers' mean clock arrival, so the constraints are read once the
# extracted parasitics are, as sign-off reads them. The SDC's loads take effect once the parasitics
# are read again.
source $::env(SDC_FILE)
read_spef -corner $corner $build/${to}_start.spef

set kind $::env(ECO_KIND)
if {$kind ni {clock hold}} {
  error "eco_top: ECO_KIND $kind is neither clock nor hold"
}
if {$kind eq "clock"} {
  if {$corner eq "slow"} {
    source flow/scripts/eco_clock_top.tcl
  } else {
    puts "eco_top: clock round, parasitics extracted"
  }
} elseif {$corner eq "fast"} {
  set misses [open $build/${to}_hold.txt w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $::env(TOP_ECO_HOLD_MARGIN)] {
    set pin [$path_end pin]
    puts $misses [list [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
    incr count
  }
  close $misses
  puts "eco_top: $count endpoints under $::env(TOP_ECO_HOLD_MARGIN) ps of hold, worst [worst_slack -min] ps"
} else {
  set misses [open $build/${to}_hold.txt]
  set fixes [open $build/${to}_fixes.txt w]
  foreach line [lsearch -all -inline -not [split [read $misses] \n] {}] {
    lassign $line name hold
    set setup [get_property [sta::find_pin $name] slack_max]
    puts $fixes [list $name $hold $setup]
  }
  close $misses
  close $fixes
  puts "eco_top: setup WNS [worst_slack -max] ps"

  # LONG NETS
  # A net whose slowest pin is over TOP_ECO_SLEW_LIMIT at SS gets a repeater. Two nets of P32 routed
  # around the partitions passed the global-route estimate with margin and read 321 and 367 ps extracted.
  set long [open $build/${to}_slew.txt w]
  # get_property gives the slew in ps, the SDC's unit.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
    if {$worst > $::env(TOP_ECO_SLEW_LIMIT)} {
      puts $long [list [$net getName] $worst_pin $worst]
      puts [format "eco_top: net %s, %s at %.1f ps" [$net getName] $worst_pin $worst]
    }
  }
  close $long
}
