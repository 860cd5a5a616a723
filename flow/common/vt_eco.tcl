# Timing ECO on the routed database by threshold swaps, which change no wire: ASAP7's SLVT, LVT
# and RVT twins of a cell share one footprint and one pin layout, and differ only in the implant
# layer of the GDS. Extraction drops the router's patches from the session's database (see
# slew_swap.tcl), so a session that extracts and times both corners (VT_ECO_STEP = setup or hold)
# only lists the swaps, and a fresh one (apply) makes them and writes the database back. A timing
# update after swaps in the extracting session crashed the timer, so each pass is a pair of
# sessions, and the Makefile runs setup, apply, setup, apply, hold, apply.
#
# setup: each combinational cell on a path that ends within VT_ECO_SETUP_MARGIN ps of a miss goes
#   to its SLVT twin, and so does the path's launching register where its output keeps
#   VT_ECO_KEEP ps of hold slack (scan hops included).
# hold: one combinational cell on each path that misses hold goes to its RVT twin: the one that
#   keeps the most setup slack through its output once its slow-corner delay has grown by the
#   twin's share (RVT is about 1.5 times SLVT and 1.3 times LVT in the SS tables), and only where
#   that slack stays over VT_ECO_KEEP ps. A path that holds a cell chosen for another gets no
#   second one. In release 1.0's first start, a pass that swapped every cell over VT_ECO_KEEP
#   (91 cells on 67 paths) took the worst setup from +1.1 to -30.0 ps, since several swaps fell
#   on one setup path.
# Other registers, clock gates and clock tree cells are left alone, since their delay counts in
# the tree's balance and in the scan hops.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set list_file $::env(RESULTS_DIR)/5_5_vt_eco.txt

# the fastest (SLVT) or the slowest (RVT) twin of a cell, or "" where it is that already
proc vt_eco_twin {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return ""
  }
  set next [expr {$direction eq "faster" ? "SL" : "R"}]
  if {$flavor eq $next} {
    return ""
  }
  return $stem$next
}

# the instance of a path pin, where it is a combinational cell off the clock network
proc vt_eco_candidate {pin} {
  if {[$pin is_top_level_port]} {
    return "NULL"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return "NULL"
  }
  if {[string match ICG* [$master getName]] || [string match DLL* [$master getName]]} {
    return "NULL"
  }
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return "NULL"
    }
  }
  return $inst
}

# the launching register of a setup path, at its output pin; its hold slack is checked by the caller
proc vt_eco_launch {pin} {
  if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
    return "NULL"
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {![$master isSequential] || ![string match SDFH* [$master getName]]} {
    return "NULL"
  }
  return $inst
}

proc vt_eco_worst {side} {
  return [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

if {$::env(VT_ECO_STEP) in {setup hold}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_5_vt_eco.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  file delete $spef
  puts "vt_eco: $::env(VT_ECO_STEP) pass, worst setup [vt_eco_worst max] ps, worst hold [vt_eco_worst min] ps"

  if {$::env(VT_ECO_STEP) eq "setup"} {
    # Up to VT_ECO_PATHS paths through different pins for each endpoint: in signoff-6 the second
    # pass swapped the worst path into u_pending/bypass (from u_west_port/word[51]) and left the
    # next bit's path (word[52], through other repeaters) at -3.1 ps, with no pass after it.
    set paths [sta::find_timing_paths -path_delay max -group_path_count 2000 \
      -endpoint_path_count $::env(VT_ECO_PATHS) -unique_paths_to_endpoint -slack_max $::env(VT_ECO_SETUP_MARGIN)]
    set direction faster
  } else {
    set paths [sta::find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
    set direction slower
  }
  # slacks of find_timing_paths and get_property are in the Liberty's unit, ps
  set keep $::env(VT_ECO_KEEP)
  # The pins first: a slack query starts a new search, which frees the paths found above.
  set pins [dict create]
  set path_pins {}
  foreach path_end $paths {
    set on_path [[$path_end path] pins]
    lappend path_pins $on_path
    foreach pin $on_path {
      dict set pins $pin 1
    }
  }
  if {$direction eq "slower"} {
    set chosen [dict create]
    set considered 0
    foreach on_path $path_pins {
      set best ""
      set best_margin 0.0
      set taken 0
      # A path's pins come endpoint first, so each cell's input pin is taken from either side.
      set count [llength $on_path]
      for {set index 0} {$index < $count} {incr index} {
        set pin [lindex $on_path $index]
        set inst [vt_eco_candidate $pin]
        if {$inst eq "NULL"} {
          continue
        }
        if {[dict exists $chosen [$inst getName]]} {
          set taken 1
        }
        if {[sta::pin_direction $pin] ne "output"} {
          continue
        }
        set from ""
        foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
          if {$neighbour < 0 || $neighbour >= $count} {
            continue
          }
          set other [lindex $on_path $neighbour]
          if {[sta::pin_direction $other] eq "input" && [vt_eco_candidate $other] eq $inst} {
            set from $other
          }
        }
        if {$from eq ""} {
          continue
        }
        set master [[$inst getMaster] getName]
        set twin [vt_eco_twin $master slower]
        if {$twin eq ""} {
          continue
        }
        incr considered
        sta::redirect_string_begin
        report_dcalc -from $from -to $pin -scene slow -max
        set text [sta::redirect_string_end]
        set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
        if {![llength $delays]} {
          error "vt_eco: no delay for [get_full_name $from] to [get_full_name $pin]"
        }
        set delay 0.0
        foreach {match value} $delays {
          set delay [expr {max($delay, $value)}]
        }
        set share [expr {[string match *_SL $master] ? 0.6 : 0.35}]
        set margin [expr {[get_property $pin slack_max] - $keep - $share * $delay}]
        if {$margin > $best_margin} {
          set best_margin $margin
          set best [list [$inst getName] $master $twin]
        }
      }
      if {!$taken && $best ne ""} {
        dict set chosen [lindex $best 0] [lrange $best 1 2]
      }
    }
    set out [open $list_file w]
    dict for {name entry} $chosen {
      puts $out [list $name {*}$entry]
    }
    close $out
    puts "vt_eco: hold pass, [llength $paths] paths, $considered cells weighed, [dict size $chosen] cells to swap"
    report_checks -path_delay min -fields {fanout cap slew} -digits 4
    exit
  }
  # Each cell's worst slack of the other kind over its pins on the paths, its output among them,
  # so that a slower cell keeps setup through every input and a faster register keeps hold.
  set cells [dict create]
  foreach pin [dict keys $pins] {
    set inst [vt_eco_candidate $pin]
    if {$inst eq "NULL" && $direction eq "faster"} {
      set inst [vt_eco_launch $pin]
    }
    if {$inst eq "NULL"} {
      continue
    }
    if {$direction eq "slower"} {
      set slack [get_property $pin slack_max]
    } elseif {[[$inst getMaster] isSequential]} {
      set slack [get_property $pin slack_min]
    } else {
      set slack 1e6
    }
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      set slack [expr {min($slack, [lindex [dict get $cells $name] 1])}]
    }
    dict set cells $name [list $inst $slack]
  }
  set chosen [dict create]
  dict for {name entry} $cells {
    lassign $entry inst slack
    set twin [vt_eco_twin [[$inst getMaster] getName] $direction]
    if {$twin ne "" && $slack > $keep} {
      dict set chosen $name [list [[$inst getMaster] getName] $twin]
    }
  }
  set out [open $list_file w]
  dict for {name entry} $chosen {
    puts $out [list $name {*}$entry]
  }
  close $out
  puts "vt_eco: $::env(VT_ECO_STEP) pass, [llength $paths] paths, [dict size $chosen] cells to swap"
  report_checks -path_delay [expr {$direction eq "faster" ? "max" : "min"}] -fields {fanout cap slew} -digits 4
} else {
  set in [open $list_file]
  set entries [split [string trim [read $in]] "\n"]
  close $in
  set swapped 0
  foreach entry $entries {
    if {$entry eq ""} {
      continue
    }
    lassign $entry name old twin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "vt_eco: $name is not a $old in 5_route.odb"
    }
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
  puts "vt_eco: $swapped swaps applied"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
