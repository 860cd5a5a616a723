set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# clock domain: the input port reached backwards from the clock pin
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# synchronizer second stage: the one scan flop whose D the first stage reaches through at most
# three gates (an inverter and the synchronous reset)
proc scan_next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} {
            lappend found $load
          }
        } elseif {[$load findITerm CLK] eq "NULL"} {
          foreach output [$load getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  if {[llength $found] != 1} {
    return "NULL"
  }
  return [lindex $found 0]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Once the tree is built, the chains are stitched again (leaf by leaf) after the port buffers are
# in, so each scan port keeps a buffer of its own: the old one where it is left, else a new one
# beside the port, which the detailed placement after the stitch legalizes.
proc scan_port_buffer {block bterm name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "scan_stitch.tcl: no BUFx2_ASAP7_75t_L for the port buffer of [$bterm getName]"
  }
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_in_buffered {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [scan_port_net $block "scan_in\[$chain\]"]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_in_${chain}_buffered"]
      }
      return [$output getNet]
    }
  }
  set inst [scan_port_buffer $block $bterm "scan_in_${chain}_buffer"]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$inst findITerm Y] connect $output
  return $output
}

# the port's own buffer, where the first stitch's port buffer still drives the port alone
proc scan_out_reused {block out_port previous} {
  set net [$out_port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return 0
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "Y"} {
    return 0
  }
  set input [$inst findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $previous
  return 1
}

# chain numbers of each domain: a clock port, then its chains ("clk 16 17 18 pclk 19")
set domain_chains [dict create]
set domain ""
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend domain_chains $domain $word
  } else {
    set domain $word
  }
}

set scan_by_leaf [expr {[info exists ::scan_order] && $::scan_order eq "leaf"}]

set sync_patterns {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
  set sync_patterns $::env(SCAN_SYNC_FIRST)
}

# scan flops, their places and domains
set core [$block getCoreArea]
set core_south [$core yMin]
set core_height [expr {[$core yMax] - [$core yMin]}]
set core_east [$core xMax]
set domain_flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch.tcl: [$inst getName] is not placed"
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_chains $port]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend domain_flops $port $inst
  foreach pattern $sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}

set second_of [dict create]
set sync_stages {}
foreach first $first_stages {
  set second [scan_next_stage $first]
  if {$second eq "NULL"} {
    error "scan_stitch.tcl: no second stage after [$first getName]"
  }
  dict set second_of $first $second
  lappend sync_stages $first $second
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {port chains} $domain_chains {
  if {![dict exists $domain_flops $port]} {
    error "scan_stitch.tcl: no scan flop on $port"
  }

  # snake through horizontal bands, four bands a chain
  set bands [expr {4 * [llength $chains]}]
  set keyed {}
  foreach inst [dict get $domain_flops $port] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {min($bands - 1, max(0, ($y - $core_south) * $bands / $core_height))}]
    if {$band % 2} {
      set x [expr {$core_east - $x}]
    }
    lappend keyed [list $band $x [$inst getName] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }

  # Once the tree is built, a hop between flops on two leaf nets takes their skew as a hold
  # miss, which took 9,002 hold buffers on the top's scan inputs (top-route-3). The flops of a
  # leaf then follow each other, and the leaves follow the snake by their first flop.
  if {$scan_by_leaf} {
    set leaf_rank [dict create]
    set rank 0
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $leaf_rank $leaf]} {
        dict set leaf_rank $leaf $rank
        incr rank
      }
    }
    set keyed {}
    set position 0
    foreach inst $order {
      lappend keyed [list [dict get $leaf_rank [[$inst findITerm CLK] getNet]] $position $inst]
      incr position
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
    puts "scan_stitch: $port flops on $rank leaf nets"
  }

  # Second stages follow their first stage, so that a first stage feeds its second stage alone.
  set seconds [dict values $second_of]
  set stitched {}
  foreach inst $order {
    if {$inst in $seconds} continue
    lappend stitched $inst
    if {[dict exists $second_of $inst]} {
      lappend stitched [dict get $second_of $inst]
    }
  }

  # synchronizer stages at the end of the order go to its start, since no chain may end on one
  set tail_start [llength $stitched]
  while {$tail_start > 0 && [lindex $stitched [expr {$tail_start - 1}]] in $sync_stages} {
    incr tail_start -1
  }
  if {$tail_start > 0 && $tail_start < [llength $stitched]} {
    set stitched [concat [lrange $stitched $tail_start end] [lrange $stitched 0 [expr {$tail_start - 1}]]]
  }

  # equal cuts, moved on where they would end on a synchronizer stage
  set count [llength $stitched]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set start 0
  foreach chain $chains {
    set end [expr {min($count - 1, $start + $length - 1)}]
    if {$chain == [lindex $chains end]} {
      set end [expr {$count - 1}]
    }
    while {$end < $count - 1 && [lindex $stitched $end] in $sync_stages} {
      incr end
    }
    set members [lrange $stitched $start $end]
    if {[lindex $members end] in $sync_stages} {
      error "scan_stitch.tcl: chain $chain would end on the synchronizer stage [[lindex $members end] getName]"
    }
    if {![llength $members]} {
      error "scan_stitch.tcl: chain $chain is empty"
    }

    if {$scan_by_leaf} {
      set previous [scan_in_buffered $block $chain]
    } else {
      set previous [scan_port_net $block "scan_in\[$chain\]"]
    }
    foreach inst $members {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
      }
      $shift_in connect $previous
      set previous [scan_output_net $block $inst]
    }

    # the RTL ties scan_out low: the tie goes, the last flop drives the port
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} {
      error "scan_stitch.tcl: no port scan_out\[$chain\]"
    }
    set reused [expr {$scan_by_leaf && [scan_out_reused $block $out_port $previous]}]
    set tie_net [$out_port getNet]
    if {!$reused && $tie_net ne "NULL"} {
      $out_port disconnect
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $tie_net
      }
    }
    if {$reused} {
      # the port buffer now takes the new last flop
    } elseif {$scan_by_leaf} {
      set buffer [scan_port_buffer $block $out_port "scan_out_${chain}_buffer"]
      [$buffer findITerm A] connect $previous
      set buffered [odb::dbNet_create $block "scan_out_${chain}_buffered"]
      [$buffer findITerm Y] connect $buffered
      $out_port connect $buffered
    } else {
      $out_port connect $previous
    }

    puts $report "chain $chain $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "scan_stitch: chain $chain on $port, [llength $members] flops"
    set start [expr {$end + 1}]
  }
  if {$start < $count} {
    error "scan_stitch.tcl: [expr {$count - $start}] flops of $port left out"
  }
}
close $report

# A second stitch leaves the buffers that repair had put on the old hops without loads.
if {$scan_by_leaf} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
      incr emptied
    }
  }
  puts "scan_stitch: $removed buffers of the old hops removed, $emptied flop outputs left unloaded"
}
