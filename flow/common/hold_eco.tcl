# Hold ECO on the routed top, after the threshold swaps (vt_eco.tcl): a hold miss that the
# swaps leave has its cells at RVT already, so it gets a delay cell, which is a routing change.
# Like the partition's clock repair (part_clock_eco.tcl) it runs in two sessions, since
# extraction drops the router's patches from the session's database. The first
# (HOLD_ECO_STEP = find) extracts the layout, times both corners and lists, for each endpoint
# whose hold slack is under HOLD_ECO_MARGIN ps, up to HOLD_ECO_PATHS hold paths through
# different pins. The second (apply) puts a BUFx2_ASAP7_75t_R in front of each listed pin,
# legalizes only the new cells into free sites near their pins, routes again only the nets of
# the new cells, and writes 5_route.odb back. The cell goes at the endpoint where the endpoint
# keeps enough setup slack (HOLD_ECO_KEEP ps, or HOLD_ECO_KEEP_MISS where hold is missed);
# otherwise each path gets one at the cell input on it that keeps the most setup, over the same
# bound, which slows only the paths through that input (signoff-4: the east word_kind
# registers' decoders, whose slowest input is another bit).
# flow/top.mk runs find and apply in rounds; a later round numbers its cells on from the last.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/5_6_hold_eco.txt

proc hold_eco_worst {side} {
  return [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

if {$::env(HOLD_ECO_STEP) eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_6_hold_eco.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  file delete $spef
  puts "hold_eco: worst setup [hold_eco_worst max] ps, worst hold [hold_eco_worst min] ps"

  # slacks of find_timing_paths and get_property are in the Liberty's unit, ps. Each endpoint
  # brings up to HOLD_ECO_PATHS paths through different pins: in hold-eco-trial-3 word_kind[4]
  # had one hold path from each of the three bits that its decoder reads, and a delay on the
  # worst of them left the other two at -7.4 and -6.0 ps.
  set paths {}
  foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000 \
      -endpoint_path_count $::env(HOLD_ECO_PATHS) -unique_paths_to_endpoint \
      -slack_max $::env(HOLD_ECO_MARGIN)] {
    # the data pins of the hold path, endpoint first, up to the launching clock pin or the port
    set data_pins {}
    foreach pin [[$path_end path] pins] {
      lappend data_pins $pin
      if {[$pin is_top_level_port]} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [[$iterm getMTerm] getName] in {CLK clk}} {
        break
      }
    }
    lappend paths [list [$path_end pin] [expr {[$path_end slack] * 1e12}] $data_pins]
  }
  # The pins first: a slack query starts a new search, which frees the paths found above.
  # worst hold of each endpoint, for the setup that its delay may use up
  set worst {}
  foreach entry $paths {
    lassign $entry pin hold
    set name [get_full_name $pin]
    if {![dict exists $worst $name] || $hold < [dict get $worst $name]} {
      dict set worst $name $hold
    }
  }
  # A delay cell costs up to 30 ps of setup at SS (BUFx2 on these nets, signoff-4 and
  # hold-eco-trial-3: 26.5 to 29.9 ps) and gives about 11 ps of hold at FF, and the flow read
  # setup 1 to 3 ps below sign-off there (word_kind[4]: 37.0 ps against 40.1 ps in signoff-4).
  # Where hold is missed, a pin that keeps HOLD_ECO_KEEP_MISS ps of setup takes the cell; where
  # hold only lies under the margin, the pin must keep HOLD_ECO_KEEP ps.
  proc hold_eco_keep {hold} {
    if {$hold < 0} {
      return $::env(HOLD_ECO_KEEP_MISS)
    }
    return $::env(HOLD_ECO_KEEP)
  }
  set out [open $list_file w]
  set kept 0
  set listed {}
  set at_endpoint {}
  foreach entry $paths {
    lassign $entry pin hold data_pins
    set hold_text [format %.1f $hold]
    if {[$pin is_top_level_port]} {
      puts "hold_eco: [get_full_name $pin] is an output port, left"
      continue
    }
    set setup [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {[dict exists $at_endpoint $name]} {
      continue
    }
    if {$setup > [hold_eco_keep [dict get $worst [get_full_name $pin]]]} {
      # one cell at the endpoint delays all of its paths
      dict set at_endpoint $name 1
      if {[dict exists $listed $name]} {
        continue
      }
      dict set listed $name 1
      puts $out [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $hold_text $setup]
      puts "hold_eco: $name hold $hold_text ps, setup $setup ps: a delay cell"
      incr kept
      continue
    }
    # The input on the hold path, back from the endpoint, that keeps the most setup: a delay
    # there slows only the paths through that input.
    set keep [hold_eco_keep $hold]
    set branch {}
    foreach data_pin [lrange $data_pins 1 end] {
      if {[$data_pin is_top_level_port] || [get_property $data_pin direction] ne "input"} {
        continue
      }
      set data_iterm [sta::sta_to_db_pin $data_pin]
      if {$data_iterm eq "NULL" || [[[$data_iterm getInst] getMaster] isBlock]} {
        continue
      }
      set branch_setup [get_property $data_pin slack_max]
      if {$branch_setup > $keep && ($branch eq {} || $branch_setup > [lindex $branch 1])} {
        set branch [list $data_iterm $branch_setup]
      }
    }
    if {$branch eq {}} {
      puts "hold_eco: $name hold $hold_text ps, setup $setup ps: left, no input on this path keeps $keep ps of setup"
      continue
    }
    lassign $branch data_iterm branch_setup
    set branch_name "[[$data_iterm getInst] getName] [[$data_iterm getMTerm] getName]"
    if {[dict exists $listed $branch_name]} {
      puts "hold_eco: $name hold $hold_text ps, setup $setup ps: through $branch_name, listed already"
      continue
    }
    dict set listed $branch_name 1
    puts $out [list [[$data_iterm getInst] getName] [[$data_iterm getMTerm] getName] $hold_text $branch_setup]
    puts "hold_eco: $name hold $hold_text ps, setup $setup ps: a delay cell at $branch_name, setup $branch_setup ps"
    incr kept
  }
  close $out
  puts "hold_eco: [llength $paths] paths to [dict size $worst] endpoints under $::env(HOLD_ECO_MARGIN) ps of hold, $kept delay cells"
  exit
}

set in [open $list_file]
set entries {}
foreach line [split [string trim [read $in]] "\n"] {
  if {$line ne ""} {
    lappend entries $line
  }
}
close $in
if {![llength $entries]} {
  puts "hold_eco: nothing to do"
  exit
}

remove_fillers
global_route -start_incremental

# Only the new cells are placed; the others are locked for the moment.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed {}
set start {}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
# A later round numbers its cells on from the last round's.
set first 0
foreach inst [$block getInsts] {
  if {[regexp {^hold_eco_([0-9]+)$} [$inst getName] -> number]} {
    set first [expr {max($first, $number + 1)}]
  }
}
foreach entry $entries {
  lassign $entry inst_name terminal
  set load [$block findInst $inst_name]
  if {$load eq "NULL" || [$load findITerm $terminal] eq "NULL"} {
    error "hold_eco: no pin $inst_name/$terminal in 5_route.odb"
  }
  set iterm [$load findITerm $terminal]
  set net [$iterm getNet]
  # the new cell at the load, on a new net to the pin
  set count [expr {$first + [llength $changed]}]
  set buffer [odb::dbInst_create $block $master "hold_eco_$count"]
  set new_net [odb::dbNet_create $block "hold_eco_net_$count"]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  # at the pin, which on a partition lies far from the instance's origin: signoff-4 and
  # hold-eco-trial-3 put the cell before u_part1/scan_in[0] at the partition's corner, 250 um
  # from its pin, which doubled the net and cost 400 ps of setup (slew 417 ps at the cell)
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$load getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set start [$buffer getName] [list $x $y]
  # a register in a fence keeps its delay cell inside
  if {[$load getGroup] ne "NULL"} {
    [$load getGroup] addInst $buffer
  }
  lappend changed $buffer
  puts "hold_eco: [$buffer getName] before $inst_name/$terminal"
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set farthest 0.0
foreach inst $changed {
  lassign [$inst getLocation] x y
  lassign [dict get $start [$inst getName]] start_x start_y
  set moved [ord::dbu_to_microns [expr {abs($x - $start_x) + abs($y - $start_y)}]]
  set farthest [expr {max($farthest, $moved)}]
  puts "hold_eco: [$inst getName] legalized at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]), $moved um from its pin"
}
puts "hold_eco: new cells at most $farthest um from their pins"
global_connect

# Only the nets whose pins changed lose their wires: the net that each new cell now sits on and
# the new net to its load. Release-2's trial also took up the nets of every cell within 4 um of a
# new one, 11,621 nets for 143 cells, and its detailed route stopped on an untouched pin
# (DRT-1231); a pin that stops the router is handled by the retry below instead.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
# pins on which an earlier attempt stopped (DRT-1231) lose their nets' wires too
set blocked_file $::env(RESULTS_DIR)/5_6_hold_eco_blocked.txt
if {[file exists $blocked_file]} {
  set in [open $blocked_file]
  foreach pin_name [split [string trim [read $in]] "\n"] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set terminal [string range $pin_name [expr {$slash + 1}] end]
    if {$slash < 0 || $inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
      error "hold_eco: no pin $pin_name in 5_route.odb"
    }
    set net [[$inst findITerm $terminal] getNet]
    puts "hold_eco: $pin_name stopped an earlier attempt, net [$net getName] routed again"
    dict set nets [$net getName] $net
  }
  close $in
}
# The scan-enable tree's nets lose their wires in every attempt. Each pin that stopped an
# attempt without an access point (DRT-1231) so far was a scan pin far from any new cell: in
# signoff-4, the SE pins of two SDFHx1 in u_out, 20 um and more from the nearest new cell, one
# per attempt. The scan enable is held by case analysis in both modes, so its wires carry no
# timed path. No attempt routes the whole top again from its guides, as signoff-4's third did
# (30 minutes on 12 threads): each keeps the wires of the nets it does not touch, and so the
# timing that the find step read.
set scan_enable 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr scan_enable
    }
  }
}
puts "hold_eco: $scan_enable scan-enable nets routed again"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold_eco: [dict size $nets] nets of [llength $changed] new cells to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_hold_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "hold_eco: unrouted nets after the repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
