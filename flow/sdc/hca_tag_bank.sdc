source /opt/signoff/sdc.tcl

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

# CLOCK
set period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# SCAN SHIFT
# Shift mode holds scan_en high, so the chains are timed at the shift period and the functional paths are not.
# The functional mode leaves scan_en free, so that shift paths get their hold repair in the flow.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ENVIRONMENT
# Abstract views are written without the driving cell, which would otherwise be counted into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is driven or captured by a register next to it, so the bank keeps 250 ps from pin to register
# and from register to pin, and the top-level route between two partitions has the rest of the cycle.
set outside [at_mean_arrival clk]

# The fastest register that drives a bank input switches 20 ps after its clock at the fast corner.
set input_min 20
set input_max 1000

# The receiving register's hold is met on its own side of the route.
set output_min 0
set output_max 1000

# Snoops and combined responses from the top's fan-out registers in the south band
set snoop_in [get_ports {snp_* cresp_*}]
set_input_delay {*}$outside -min $input_min $snoop_in
set_input_delay {*}$outside -max $input_max $snoop_in

# Partial responses to the top's merge register
set snoop_out [get_ports {presp_*}]
set_output_delay {*}$outside -min $output_min $snoop_out
set_output_delay {*}$outside -max $output_max $snoop_out

# Core lookups from the router in the north band, with their credits
set core_in [get_ports {lkp_valid lkp_op* lkp_addr* lkp_core* lkp_id* rsp_credit* da_credit}]
set_input_delay {*}$outside -min $input_min $core_in
set_input_delay {*}$outside -max $input_max $core_in

# Core responses and data-array commands to the top's queues in the north band
set core_out [get_ports {lkp_credit rsp_valid rsp_core* rsp_id* rsp_state* rsp_status* da_valid da_set* da_way* da_core* da_id*}]
set_output_delay {*}$outside -min $output_min $core_out
set_output_delay {*}$outside -max $output_max $core_out

# Bus-interface channel, whose registers sit across the south band
set bus_in [get_ports {bq_credit fill_done_* co_left_* iv_credit}]
set_input_delay {*}$outside -min $input_min $bus_in
set_input_delay {*}$outside -max $input_max $bus_in
set bus_out [get_ports {bq_valid bq_kind* bq_op* bq_addr* bq_way* bq_entry* bq_tid*}]
set_output_delay {*}$outside -min $output_min $bus_out
set_output_delay {*}$outside -max $output_max $bus_out

# Reset and configuration from the top's registers, status and events to its counters
set control_in [get_ports {rst_n cfg_*}]
set_input_delay {*}$outside -min $input_min $control_in
set_input_delay {*}$outside -max $input_max $control_in
set control_out [get_ports {online par_err_* evt_*}]
set_output_delay {*}$outside -min $output_min $control_out
set_output_delay {*}$outside -max $output_max $control_out

# Scan ports, chained through registers of the top or a neighbouring partition
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -min $input_min $scan_inputs
set_input_delay {*}$outside -max $input_max $scan_inputs

# The scan enable reaches every scan flop of the bank, so its buffer tree takes most of the cycle, and the
# top drives it from its pin buffer in 250 ps. It stays low in functional operation.
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
set_input_delay {*}$outside -max 250 [get_ports scan_en]

set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -min $output_min $scan_outputs
set_output_delay {*}$outside -max $output_max $scan_outputs
