yosys -import

set top $::env(LEVEL)
set out $::env(BUILD_DIR)
set period $::env(SYNTH_PERIOD)

# LIBERTY AT THE SLOW CORNER
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  lappend libs $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib [lindex $libs 4]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# PARTITIONS
# A partition is a black box, from its timing view once it has one, else from
# its RTL with the body dropped. Its SRAMs need their cells to elaborate.
foreach macro $::env(SYNTH_PARTITION_MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $::env(LIB_DIR)/$macro.lib
}
foreach partition $::env(SYNTH_PARTITIONS) {
  set view [lsearch -inline -glob $::env(SYNTH_PARTITION_LIBS) "*/$partition*.lib"]
  if {$view ne ""} {
    log "partition $partition from $view"
    read_liberty -lib $view
  } else {
    log "partition $partition from its RTL ports"
    read_slang --top $partition --ignore-assertions {*}$::env(SYNTH_PARTITION_FILES)
    blackbox $partition
  }
}
select {*}[lmap partition $::env(SYNTH_PARTITIONS) {string cat = $partition}]
write_verilog -blackboxes -noattr -selected $out/1_partition_ports.v
select -clear

# ELABORATION
read_slang --top $top --ignore-assertions {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers are named after the signal they drive before mapping renames them.
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOP MAPPING
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD)"
close $file
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use -constr $constr -D $period

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# REPORTS
tee -o $out/1_synth_stat.txt stat {*}$lib_args
tee -o $out/1_synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
