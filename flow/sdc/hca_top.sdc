# MODE
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "hca_top.sdc: no mode named $mode"
}

# CORE CLOCK
set clk_period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]

# AXI CLOCK
set axi_gate [get_cells -filter "ref_name =~ ICG*" u_axi_clock_gate*u_icg]
if {[llength $axi_gate] != 1} {
  error "hca_top.sdc: expected one clk_axi clock gate, found [llength $axi_gate]"
}
if {$mode eq "func"} {
  # The gate passes every second clk pulse, because clk_axi_en is high every
  # other cycle. Only rising edges clock the AXI side, so a divide by 2 gives
  # the right edges although the real high phase is one clk phase (625 ps).
  create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
} else {
  # In shift the gate's SE (scan_en) is high and every clk pulse passes.
  create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# Sign-off holds scan_en high in shift, so that only the chains are timed at
# the shift period, and low in func, so that no shift path is timed at the
# functional one.
set scan_enable_free [expr {[info exists ::env(TOP_SCAN_ENABLE)] && $::env(TOP_SCAN_ENABLE) eq "free"}]
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# CONSTANT PARTITION PINS
# Each bank ties bit 4 of its entry index to 0 (MISS_DEPTH 16), which its
# timing view cannot show, so the top states it.
set tied_entry_bits [get_pins -quiet -filter "direction == output" {u_bank*/bq_entry[4]}]
if {[llength $tied_entry_bits]} {
  set_case_analysis 0 $tied_entry_bits
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAMs have a typical view only. They sit inside the partitions
# and appear here only when the levels are timed flat.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# Placeholder views of the partitions are estimates, so they take the same
# derate until the hardened views replace them.
set placeholders [get_lib_cells -quiet *_stub_*/hca_*]
if {[llength $placeholders]} {
  set_timing_derate -early 0.90 -cell_delay $placeholders
  set_timing_derate -late 1.10 -cell_delay $placeholders
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc set_port_budget {reference delay patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "hca_top.sdc: no port matches $patterns"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival clk_axi]

# Core ports
set_port_budget $core_clock 500 {core0_* core1_* core2_* core3_*}

# Fabric data and fabric control
set_port_budget $core_clock 560 {fab_din_* fab_dout_*}
set_port_budget $core_clock 625 {fab_online fab_snp_* fab_presp_* fab_cresp_* fab_req_*}

# Data-array ports
set_port_budget $core_clock 440 {da_*}

# AXI4-Lite
set_port_budget $axi_clock 1250 {axi_*}

# Reset and phase strobe
# rst_n comes from the cluster's reset pipeline and clk_axi_en from the spine's
# divider register, both clocked at the cluster's clock root, so the outside
# gets half the functional cycle and the first register stands at the pin.
set_port_budget $core_clock 625 {rst_n clk_axi_en}

# Scan
# Half the functional cycle, so that chain ends placed far from the west edge
# still meet it if shift is ever run near the functional rate. In func no
# register takes scan_in (scan_en is low), and scan_out carries the last chain
# register's functional value, which nothing outside samples. Both then leave
# the outside a tenth of the cycle and stay timed, since the partitions' views
# check their scan pins whatever scan_en is.
set_port_budget $core_clock 625 {scan_en}
if {$mode eq "func"} {
  set_port_budget $core_clock 125 {scan_in* scan_out*}
} else {
  set_port_budget $core_clock 625 {scan_in* scan_out*}
}

# The flow leaves scan_en free (TOP_SCAN_ENABLE=free) in func, so that the
# shift paths get their hold repair. scan_en then reaches every SE pin across
# the die, and scan_in every first SI pin, within one functional cycle. Both
# only act while scan_en is high, and scan_en switches only between shift and
# capture, which run at the shift clock (10 ns, eight clk or four clk_axi
# periods). Their setup is therefore taken over the shift period, and hold
# stays at the launch edge. Sign-off holds scan_en constant in each mode, so
# this exists in the flow only.
if {$mode eq "func" && $scan_enable_free} {
  set scan_starts [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup -end 8 -from $scan_starts -to [get_clocks clk]
  set_multicycle_path -hold -end 7 -from $scan_starts -to [get_clocks clk]
  set_multicycle_path -setup -end 4 -from $scan_starts -to [get_clocks clk_axi]
  set_multicycle_path -hold -end 3 -from $scan_starts -to [get_clocks clk_axi]
}
