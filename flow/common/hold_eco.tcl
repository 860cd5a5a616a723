# Hold ECO on the routed top, after the threshold swaps (vt_eco.tcl): a hold miss that the
# swaps leave has its cells at RVT already, so it gets a delay cell, which is a routing change.
# Like the partition's clock repair (part_clock_eco.tcl) it runs in two sessions, since
# extraction drops the router's patches from the session's database. The first
# (HOLD_ECO_STEP = find) extracts the layout, times both corners and lists each endpoint whose
# hold slack is under HOLD_ECO_MARGIN ps, where its setup slack is over HOLD_ECO_KEEP ps. The
# second (apply) puts a BUFx2_ASAP7_75t_R in front of each listed pin, legalizes only the new
# cells into free sites near their loads, routes again only the nets of the new cells, and
# writes 5_route.odb back. Where the endpoint's own setup slack is too small for a delay cell,
# the find step walks the hold path back from the endpoint and lists the nearest cell input on
# it whose setup slack is over HOLD_ECO_KEEP: a delay there slows only the paths through that
# input (signoff-4: the east word_kind registers' decoders, whose slowest input is another bit).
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

  # slacks of find_timing_paths and get_property are in the Liberty's unit, ps
  set pins {}
  foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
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
    lappend pins [list [$path_end pin] [format %.1f [expr {[$path_end slack] * 1e12}]] $data_pins]
  }
  # The pins first: a slack query starts a new search, which frees the paths found above.
  set out [open $list_file w]
  set kept 0
  set listed {}
  foreach entry $pins {
    lassign $entry pin hold data_pins
    if {[$pin is_top_level_port]} {
      puts "hold_eco: [get_full_name $pin] is an output port, left"
      continue
    }
    set setup [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {$setup <= $::env(HOLD_ECO_KEEP)} {
      # the nearest cell input back on the hold path with the setup slack to spare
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
        if {$branch_setup > $::env(HOLD_ECO_KEEP)} {
          set branch [list $data_iterm $branch_setup]
          break
        }
      }
      if {$branch eq {}} {
        puts "hold_eco: $name hold $hold ps, setup $setup ps: left, no input on its path keeps the setup"
        continue
      }
      lassign $branch data_iterm branch_setup
      set branch_name "[[$data_iterm getInst] getName] [[$data_iterm getMTerm] getName]"
      if {[dict exists $listed $branch_name]} {
        puts "hold_eco: $name hold $hold ps, setup $setup ps: through $branch_name, listed already"
        continue
      }
      dict set listed $branch_name 1
      puts $out [list [[$data_iterm getInst] getName] [[$data_iterm getMTerm] getName] $hold $branch_setup]
      puts "hold_eco: $name hold $hold ps, setup $setup ps: a delay cell at $branch_name, setup $branch_setup ps"
      incr kept
      continue
    }
    if {[dict exists $listed $name]} {
      continue
    }
    dict set listed $name 1
    puts $out [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $hold $setup]
    puts "hold_eco: $name hold $hold ps, setup $setup ps: a delay cell"
    incr kept
  }
  close $out
  puts "hold_eco: [llength $pins] endpoints under $::env(HOLD_ECO_MARGIN) ps of hold, $kept get a delay cell"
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
