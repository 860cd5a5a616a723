# The tree builder puts SRAMs on a macro tree of their own, whose latency nothing ties to the
# registers'. Their clock pins are taken off the net here, and post_cts.tcl hangs them on the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    if {[sta::is_clock $pin]} {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    }
  }
}
foreach entry $::sram_clock_pins {
  [lindex $entry 0] disconnect
}
puts "cts_sram_clocks: [llength $::sram_clock_pins] SRAM clock pins off the clock net"

# Each SRAM gets a buffer of its own, fed from the net of the ungated register tree whose arrival
# comes nearest to the registers' mean less lead ps at the fast corner. An early SRAM clock gives
# its input pins the hold time that the macro asks for (50 ps), which would otherwise take several
# buffers on each of them, and its read path has time to spare. Taps more than window ps ahead of
# the mean at the slow corner are left out, because the read data would then break hold there.
proc sram_clock_attach {corner lead slow_corner window} {
  set block [ord::get_db_block]

  # Taps are searched only below the SRAMs' own clock net, through buffers and not through
  # clock gates, because a gated branch would stop the SRAM's clock.
  set taps {}
  set pending [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      # the tree's dummy loads are buffers with nothing on their output
      set output [[$load getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend taps $output
        lappend pending [$output getNet]
      }
    }
  }
  if {![llength $taps]} {
    error "cts_sram_clocks: no buffer in the register tree"
  }

  # arrival at each tap and the registers' mean
  set mean [lindex [::clock_arrival::measure [lindex [all_clocks] 0]] 2]
  set target [expr {[dict get $mean $corner] * 1e12 - $lead}]
  set earliest [expr {[dict get $mean $slow_corner] * 1e12 - $window}]
  set arrivals {}
  foreach tap $taps {
    set pin [get_pins -of_objects [get_cells [[$tap getInst] getName]] -filter "name == Y"]
    set times [lindex [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] 1]
    if {[dict get $times $slow_corner] * 1e12 >= $earliest} {
      dict set arrivals $tap [dict map {name seconds} $times {expr {$seconds * 1e12}}]
    }
  }
  set taps [dict keys $arrivals]
  if {![llength $taps]} {
    error "cts_sram_clocks: no tap later than $earliest ps at $slow_corner"
  }

  # The estimate adds the new buffer (30 ps) and the Elmore delay of its wire to the SRAM on M5
  # (19 ohm/um, 0.17 fF/um) behind the buffer's 300 ohm. Each SRAM then keeps the error of its
  # last choice, and four rounds of placing and measuring move it to a better tap.
  set master [[[lindex $taps 0] getInst] getMaster]
  if {[info exists ::env(CTS_BUF_LIST)]} {
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  }
  # An SRAM whose address comes from far away can be clocked later than the rest, by the ps
  # that SRAM_CLOCK_LATE gives for its instance pattern, since its read path has time to spare.
  # Its target is set at the slow corner, where its address path binds: taps high in the tree
  # scale differently between corners, and the pending table's SRAMs, placed at the registers'
  # mean at FF, came 75 ps ahead of it at SS and missed setup by 60 ps after the tree (top-cts-3).
  set late {}
  if {[info exists ::env(SRAM_CLOCK_LATE)]} {
    set late $::env(SRAM_CLOCK_LATE)
  }
  set buffers {}
  set index 0
  foreach entry $::sram_clock_pins {
    lassign $entry iterm
    set inst_target($iterm) $target
    set inst_corner($iterm) $corner
    foreach {pattern delay} $late {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set inst_target($iterm) [expr {[dict get $mean $slow_corner] * 1e12 - $lead + $delay}]
        set inst_corner($iterm) $slow_corner
      }
    }
    set name "sram_clkbuf_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "sram_clk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $iterm 0.0]
    incr index
  }

  for {set round 0} {$round < 4} {incr round} {
    set placed {}
    foreach item $buffers {
      lassign $item buffer iterm offset
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best ""
      set best_error 1e18
      foreach tap $taps {
        lassign [[$tap getInst] getLocation] tap_x tap_y
        set length [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
        set estimate [expr {[dict get $arrivals $tap $inst_corner($iterm)] + 30 + 0.00164 * $length * $length \
          + 0.051 * $length + $offset}]
        set error [expr {abs($estimate - $inst_target($iterm))}]
        if {$error < $best_error} {
          set best_error $error
          set best $tap
          set best_estimate $estimate
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [$best getNet]
      # beside the tap, so that the long wire hangs on the new buffer and not on the tree's net
      $buffer setLocation {*}[[$best getInst] getLocation]
      lappend placed [list $buffer $iterm $offset $best $best_estimate]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    set buffers {}
    foreach item $placed {
      lassign $item buffer iterm offset tap estimate
      set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
      set arrival [expr {[dict get [lindex [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] 1] \
        $inst_corner($iterm)] * 1e12}]
      lappend buffers [list $buffer $iterm [expr {$offset + $arrival - $estimate}]]
      if {$round == 3} {
        puts "cts_sram_clocks: [[$iterm getInst] getName] on [$buffer getName] from [[$tap getInst] getName],\
          [format %.0f $arrival] ps for a target of [format %.0f $inst_target($iterm)] ps at $inst_corner($iterm)"
      }
    }
  }
}
