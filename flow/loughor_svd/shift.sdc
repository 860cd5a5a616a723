source /opt/signoff/sdc.tcl

set clk_period 10000
set apb_period 10000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift mode, scan enable held high
set_case_analysis 1 [get_ports scan_en]
# test mode, resets from the port and clock gates held open
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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

# rst_n and presetn are asynchronous to the tester's clocks as well
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
# hold is not checked on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n presetn}]

# every port at 40% of the shift period, APB and chain 19 against pclk
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_in {}
set core_out {}
set apb_in {}
set apb_out {}
foreach port [all_inputs -no_clocks] {
  switch -glob -- [get_full_name $port] {
    rst_n - presetn { }
    apb_* - {scan_in\[19\]} { lappend apb_in $port }
    default { lappend core_in $port }
  }
}
foreach port [all_outputs] {
  switch -glob -- [get_full_name $port] {
    apb_* - {scan_out\[19\]} { lappend apb_out $port }
    default { lappend core_out $port }
  }
}
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$apb -max [expr {0.40 * $apb_period}] $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max [expr {0.40 * $apb_period}] $apb_out
set_output_delay {*}$apb -min 0 $apb_out
