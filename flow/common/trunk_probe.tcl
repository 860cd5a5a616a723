# Clock arrival of the chain ports' register groups and of the partitions' registers against the
# mean of the top's registers, at one corner (clock-trunk-probe-1). PROBE_ODB names the database;
# PROBE_SPEF its extracted parasitics, else placement parasitics as post_cts.tcl's tuning reads
# them. Each figure is the midpoint of the early and late arrival, as the budgets' reference takes it.
set corner $::env(PROBE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PROBE_ODB)
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
# clock nets get parasitics only once the clock is propagated
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  # Sign-off's SPEF divides hierarchy with '|': read under the default '/', the nets inside
  # modules stay unannotated and the mean came out 12.8 ps early on signoff-7's top.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PROBE_SPEF)] 1]
  read_spef $::env(PROBE_SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

proc probe_arrival {pin} {
  set found [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [expr {[lindex [dict values $found] 0] * 1e12}]
}

lassign [::clock_arrival::measure clk] name pins means
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set groups {}
dict for {pin corners} $pins {
  set full [sta::get_full_name $pin]
  set group other
  foreach {pattern name} {u_east_port/word* east_input u_east_port/* east_other u_west_port/word* west_input
    u_west_port/* west_other} {
    if {[string match $pattern $full]} {
      set group $name
      break
    }
  }
  dict lappend groups $group [expr {[lindex [dict values $corners] 0] * 1e12}]
}
puts [format "trunk_probe: %s registers' mean %.1f ps" $corner $mean]
dict for {group times} $groups {
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "trunk_probe: %s %-10s %5d registers, mean %+6.1f, from %+6.1f to %+6.1f ps" $corner $group \
    [llength $times] [expr {$average - $mean}] [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {
    if {[[$i getMaster] getName] ne "svd_partition"} continue
    $i getName
  }]] {
  puts [format "trunk_probe: %s %s/clk %+.1f ps" $corner $inst [expr {[probe_arrival [get_pins $inst/clk]] - $mean}]]
}
