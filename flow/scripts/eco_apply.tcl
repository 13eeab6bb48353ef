source flow/common.tcl

# Extraction drops the router's patches from the database it reads, so the swaps are made again on
# the routed database in a session of its own.
set ::clock_tree_built 1
load_stage 5_2_clock.odb
set block [ord::get_db_block]

set file [open $build/5_2_eco_swaps.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name target
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $target]
}
close $file

save_stage 5_2_eco
