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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT ENVIRONMENT
# Abstract views are written without the driving cell, which would otherwise be counted into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is driven or captured by a register next to it, so the bus interface keeps 250 ps from pin to register
# and from register to pin, and the top-level route between two partitions has the rest of the cycle.
set outside [at_mean_arrival clk]

# The fastest register that drives a bus-interface input switches 20 ps after its clock at the fast corner.
set input_min 20
set input_max 1000

# The receiving register's hold is met on its own side of the route.
set output_min 0
set output_max 1000

# Snoops and combined responses from the top's fan-out registers in the south band
set snoop_in [get_ports {snp_* cresp_*}]
set_input_delay {*}$outside -min $input_min $snoop_in
set_input_delay {*}$outside -max $input_max $snoop_in

# Castout-buffer partial responses to the top's merge register
set snoop_out [get_ports {presp_*}]
set_output_delay {*}$outside -min $output_min $snoop_out
set_output_delay {*}$outside -max $output_max $snoop_out

# Own requests to the top's fabric request register, with its credit back
set request_in [get_ports {req_credit}]
set_input_delay {*}$outside -min $input_min $request_in
set_input_delay {*}$outside -max $input_max $request_in
set request_out [get_ports {req_valid req_op* req_addr* req_tid* req_prio}]
set_output_delay {*}$outside -min $output_min $request_out
set_output_delay {*}$outside -max $output_max $request_out

# Fabric data beats from and to the top's data registers below the bus interface
set fabric_data_in [get_ports {din_*}]
set_input_delay {*}$outside -min $input_min $fabric_data_in
set_input_delay {*}$outside -max $input_max $fabric_data_in
set fabric_data_out [get_ports {dout_*}]
set_output_delay {*}$outside -min $output_min $fabric_data_out
set_output_delay {*}$outside -max $output_max $fabric_data_out

# Data-array commands and beats to and from the top's registers in the east band
set array_in [get_ports {dr_*}]
set_input_delay {*}$outside -min $input_min $array_in
set_input_delay {*}$outside -max $input_max $array_in
set array_out [get_ports {dac_* dw_*}]
set_output_delay {*}$outside -min $output_min $array_out
set_output_delay {*}$outside -max $output_max $array_out

# Bank channels, whose registers sit in the four tag banks
set bank_in [get_ports {bq_valid* bq_kind* bq_op* bq_addr* bq_way* bq_entry* bq_tid*}]
set_input_delay {*}$outside -min $input_min $bank_in
set_input_delay {*}$outside -max $input_max $bank_in
set bank_out [get_ports {bq_credit* fill_done_* co_left_* iv_credit*}]
set_output_delay {*}$outside -min $output_min $bank_out
set_output_delay {*}$outside -max $output_max $bank_out

# Reset and configuration from the top's registers, events to its counters
set control_in [get_ports {rst_n cfg_*}]
set_input_delay {*}$outside -min $input_min $control_in
set_input_delay {*}$outside -max $input_max $control_in
set control_out [get_ports {evt_*}]
set_output_delay {*}$outside -min $output_min $control_out
set_output_delay {*}$outside -max $output_max $control_out

# Scan ports, chained through registers of the top or a neighbouring partition
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -min $input_min $scan_inputs
set_input_delay {*}$outside -max $input_max $scan_inputs

# The scan enable reaches every scan flop of the bus interface, so its buffer tree takes most of the cycle, and the
# top drives it from its pin buffer in 250 ps. It stays low in functional operation.
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
set_input_delay {*}$outside -max 250 [get_ports scan_en]

set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -min $output_min $scan_outputs
set_output_delay {*}$outside -max $output_max $scan_outputs
