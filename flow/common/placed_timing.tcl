# constraints as sign-off reads them
unset -nocomplain ::env(FLOW_SCAN_FREE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LEVEL_ODB)
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Vt mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
    incr cells
  }
}

sta::redirect_file_begin $::env(REPORT)
puts "mode [file rootname [file tail $::env(LEVEL_SDC)]], corner slow, placement parasitics"
puts "standard cells $cells: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]%)"
report_design_area
report_worst_slack -max
report_tns
report_check_types -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
sta::redirect_file_end
