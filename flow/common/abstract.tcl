# One corner a session: with several loaded, the fast view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# VIEW_ODB and VIEW_SPEF name another build's database and parasitics, and VIEW_DIR the folder
# for the views, which is the results folder by default.
set stem $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set odb $stem.odb
if {[info exists ::env(VIEW_ODB)]} {
  set odb $::env(VIEW_ODB)
}
read_db $odb
set ::env(ABSTRACT_VIEW) 1
read_sdc $::env(FLOW_SDC)
# The views are functional, with scan_en left free so that they keep the scan arcs; test mode
# would add the reset path through the test multiplexer, which no functional timing has.
set_case_analysis 0 [get_ports test_mode]
source $::env(LAYER_PARASITICS_FILE)

if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {[file exists $stem.spef]} {
  read_spef $stem.spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
set out $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_DIR)]} {
  set out $::env(VIEW_DIR)
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

# The registers' mean insertion from the clock pin, beside the view, for the trunk that the level
# above builds to that pin; the view gives only the earliest and latest.
if {[regexp {^[4-6]_} $::env(VIEW_SOURCE)]} {
  set mean [lindex [dict values [lindex [::clock_arrival::measure clk] 2]] 0]
  set file [open $out/$::env(DESIGN_NAME)_$corner.insertion w]
  puts $file [format %.2f [expr {$mean * 1e12}]]
  close $file
  puts "abstract: registers' mean insertion [format %.1f [expr {$mean * 1e12}]] ps at $corner"
}
# Each supply pin strap is drawn in pieces, cut midway between the vias that feed it from the layer
# below, so that a drop solver that takes a block's current at the middle of each of its pin
# shapes takes it along the strap, where the block's own grid draws it, and not at one point in
# the strap's middle. The pieces abut, so the pins cover what they covered whole.
source [file join [file dirname [info script]] supply_pieces.tcl]
set pieces [::supply_pieces::cut [ord::get_db_block]]
puts "abstract: supply pins in [dict get $pieces pieces] pieces from [dict get $pieces straps] straps"
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
