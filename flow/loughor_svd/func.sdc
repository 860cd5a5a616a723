source /opt/signoff/sdc.tcl

set clk_period 904.2
set apb_period 10000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# The flow leaves scan_en and test_mode free, so that repair sees the shift paths and
# buffers both nets, which it skips under case analysis.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # functional mode, no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # functional mode, resets synchronized and clock gates under their own enables
  set_case_analysis 0 [get_ports test_mode]
} else {
  # In the flow, the two test inputs keep their hold checks but not their setup. They change
  # only in test, where the shift mode's 10 ns clock times them, and across the die they
  # cannot reach every flop and partition pin within one cycle of 904.2 ps.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# drivers and loads
# The timing views leave the drivers out, because write_timing_model adds a driver's delay to
# every arc, and the chip gives the ports its own drivers.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# clk and pclk meet only in the register bridge of svd_regs, through sync_2ff or behind a synchronized handshake
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# hold is not checked across the asynchronous bridge
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# core side back to the APB side of the bridge
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# hold is not checked across the asynchronous bridge
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# rst_n and presetn are asserted asynchronously and released through reset_sync
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
# hold is not checked on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n presetn}]

# port budgets
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set chain_in [get_ports {west_in_* east_in_*}]
set chain_out [get_ports {west_out_* east_out_*}]
set_input_delay {*}$core -max 500 $chain_in
set_input_delay {*}$core -min 0 $chain_in
set_output_delay {*}$core -max 500 $chain_out
set_output_delay {*}$core -min 0 $chain_out

set estimator_in [get_ports {est_valid est_data* est_first est_group*}]
set estimator_out [get_ports est_ready]
set_input_delay {*}$core -max 320 $estimator_in
set_input_delay {*}$core -min 0 $estimator_in
set_output_delay {*}$core -max 320 $estimator_out
set_output_delay {*}$core -min 0 $estimator_out

set memory_in [get_ports wm_ready]
set memory_out [get_ports {wm_valid wm_data* wm_first wm_group*}]
set_input_delay {*}$core -max 360 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max 360 $memory_out
set_output_delay {*}$core -min 0 $memory_out

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan and test, at 40% of the clock of each chain (chain 19 is the pclk domain)
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
set apb_scan_in {}
set apb_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  switch -glob -- [get_full_name $port] {
    {scan_in\[19\]} { lappend apb_scan_in $port }
    {scan_out\[19\]} { lappend apb_scan_out $port }
    scan_in* { lappend core_scan_in $port }
    default { lappend core_scan_out $port }
  }
}
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max [expr {0.40 * $apb_period}] $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max [expr {0.40 * $apb_period}] $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out
