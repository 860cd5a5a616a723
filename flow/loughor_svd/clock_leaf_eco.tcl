# Clock leaf repair on the routed top, in sessions of their own as for the partition's clock
# repair, since extraction drops the router's patches from the session's database. find and check
# run at the typical corner, where sign-off judges clock pin slew: find lists the leaf nets with a
# register clock pin over the limit, and check fails on any pin left over. apply moves each listed
# leaf buffer to the middle of its sinks and routes its two nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/5_4_clock_leaf_eco.txt

# sign-off allows 60 ps at the typical corner; the router's detours get 5 ps
set slew_limit 55.0

if {$::env(CLOCK_ECO_STEP) in {find check}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_clock_leaf_eco.spef
  write_spef $spef
  read_spef $spef
  file delete $spef

  set worst 0.0
  set worst_pin ""
  set count 0
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      dict incr over [[[sta::sta_to_db_pin $pin] getNet] getName]
    }
  }
  puts "clock_leaf_eco: worst clock pin slew [format %.1f $worst] ps at $worst_pin,\
    [tcl::mathop::+ 0 {*}[dict values $over]] of $count over $slew_limit ps"
  puts "clock_leaf_eco: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps at typical"

  set out [open $list_file w]
  dict for {name pins} $over {
    puts $out $name
    puts "clock_leaf_eco: $name has $pins pins over the limit"
  }
  close $out
  if {$::env(CLOCK_ECO_STEP) eq "check" && [dict size $over]} {
    error "clock_leaf_eco: [dict size $over] leaf nets still over $slew_limit ps"
  }
  exit
}

set in [open $list_file]
set leaves [split [string trim [read $in]] "\n"]
close $in
if {![llength $leaves]} {
  puts "clock_leaf_eco: nothing to repair"
  exit
}

remove_fillers
global_route -start_incremental

# Only the moved buffers are placed; the others are locked for the moment.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The leaf buffer moves rather than gaining a stage below it, so its registers keep their arrival
# within a few ps and the hold repair that follows has little to mend. The long wire then lies on
# the net above, which has only buffer inputs to drive.
set moved {}
foreach name $leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock_leaf_eco: no net $name in 5_route.odb"
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || ![llength $xs]} {
    error "clock_leaf_eco: net $name has no driver or no sinks"
  }
  lassign [$driver getLocation] from_x from_y
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $driver setPlacementStatus PLACED
  $driver setLocation $x $y
  lappend moved $driver
  set from "([ord::dbu_to_microns $from_x], [ord::dbu_to_microns $from_y])"
  set to "([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  puts "clock_leaf_eco: [$driver getName] from $from to the middle of its [llength $xs] sinks $to"
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved {
  lassign [$inst getLocation] x y
  set at "([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  puts "clock_leaf_eco: [$inst getName] legalized at $at"
}
global_connect

# Every net on a moved buffer loses its wires, with the nets of every cell within 4 um of it:
# the router works on the old wires around a changed cell, and a pin there whose access they
# block stops it (DRT-1231), as in the partition's clock repair.
set reach [ord::microns_to_dbu 4.0]
set rerouted $moved
foreach inst $moved {
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - $reach}]
  set low_y [expr {[$box yMin] - $reach}]
  set high_x [expr {[$box xMax] + $reach}]
  set high_y [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $low_x && [$other_box xMin] < $high_x
        && [$other_box yMax] > $low_y && [$other_box yMin] < $high_y} {
      lappend rerouted $other
    }
  }
}
set nets {}
foreach inst [lsort -unique $rerouted] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# pins on which an earlier attempt stopped (DRT-1231) lose their nets' wires too
set blocked_file $::env(RESULTS_DIR)/5_4_clock_leaf_eco_blocked.txt
if {[file exists $blocked_file]} {
  set in [open $blocked_file]
  foreach pin_name [split [string trim [read $in]] "\n"] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set terminal [string range $pin_name [expr {$slash + 1}] end]
    if {$slash < 0 || $inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
      error "clock_leaf_eco: no pin $pin_name in 5_route.odb"
    }
    set net [[$inst findITerm $terminal] getNet]
    puts "clock_leaf_eco: $pin_name stopped an earlier attempt, net [$net getName] routed again"
    dict set nets [$net getName] $net
  }
  close $in
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set cells [llength [lsort -unique $rerouted]]
puts "clock_leaf_eco: [dict size $nets] nets of $cells cells to route again"
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_leaf_eco.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_clock_leaf_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "clock_leaf_eco: unrouted nets after the repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
