# Runs in openroad, which takes no script arguments: DATABASES lists the placed or final databases.
set limit 32.0
set failures 0

if {![info exists ::env(DATABASES)] || [llength $::env(DATABASES)] == 0} {
  puts "FAIL SLVT share: DATABASES names no database"
  exit 1
}

foreach file $::env(DATABASES) {
  if {![file exists $file]} {
    puts "FAIL SLVT share: $file is missing"
    incr failures
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]

  # Standard cells are the core classes without taps, fill and decap (SPACER) and antenna diodes.
  # Macros and hardened partitions are blocks and stay out.
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }

  set level [$block getName]
  if {$total == 0} {
    puts "FAIL SLVT share $level: no standard cell in $file"
    incr failures
  } else {
    set share [expr {100.0 * $slvt / $total}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s SLVT share %s: %d of %d cells, %.1f%% (at most %.0f%%), %s" $verdict $level $slvt $total $share $limit $file]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  odb::dbDatabase_destroy $db
}

set count [llength $::env(DATABASES)]
if {$failures} {
  puts "FAIL SLVT share: $failures of $count databases fail"
  exit 1
}
puts "PASS SLVT share: $count databases"
