set common [file dirname [info script]]
source $common/clock_report.tcl
source $common/cts_outliers.tcl

# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs taken off the net by cts_sram_clocks.tcl, where the level uses it
if {[llength [info commands sram_clock_attach]]} {
  sram_clock_attach fast 50 slow 170
  estimate_parasitics -placement
}

if {[info exists ::env(CLOCK_DONT_TOUCH)]} {
  source $common/clock_dont_touch.tcl
}

set report $::env(REPORTS_DIR)/4_cts_clock.rpt
file delete $report
clock_report $report "tree built, before repair"

# repair_design leaves the net of a port under case analysis alone, but its slew still counts,
# so those nets are repaired with the case analysis lifted for the moment.
set held {}
foreach port [all_inputs -no_clocks] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held [list $port $value]
  }
}
if {[llength $held]} {
  foreach entry $held {
    unset_case_analysis [lindex $entry 0]
  }
  repair_design_helper
  foreach entry $held {
    set_case_analysis [lindex $entry 1] [lindex $entry 0]
  }
}

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $common/vt_cap.tcl

clock_report $report "after repair and the Vt cap"
slack_report $report "after repair and the Vt cap"
