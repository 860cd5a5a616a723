# The partitions' interface pins sit on their south edges, so the buses of u_part0 and u_part1
# (and u_part2, u_part3) meet in the south channel at the pin end of u_part1 (u_part2), about
# 580 wires across 10 um. The platform reserves a quarter of every layer for local wiring, which
# leaves too few tracks there; the channels hold only buffers, so the reserve is cut to a tenth.
# M2 and M3 keep more: the first detailed-route iteration of top-route-3 left most of its 40,218
# markers on M2 and M3 in the top region, where the cells' pins need those layers. With 0.35 and
# 0.25 on the tree database of top-route-4, global routing still had no overflow, and 80,000 of
# M2's 427,000 demand moved to M4 and M6 for 0.4% more wire.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25

# As after the tree, repair may use up to 40% of the instances as buffers. It stops after 1,500
# moves, because on the far-edge output registers it went on for over an hour at about a tenth of
# a picosecond a move (top-route-3). It keeps the repeaters of the long nets, 460 of which it had
# removed there, leaving two 250 um apart on the worst path.
if {![llength [info commands orfs_repair_timing_helper]]} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    orfs_repair_timing_helper -max_buffer_percent 40 -max_iterations 1500 -skip_buffer_removal {*}$args
  }
}

# Repeaters on the long nets between the die's halves were legalized halfway up the channels
# between two partitions, so each hop climbed to the north or south channel and back, 130 um of
# M3 for 180 um of run, and the worst path lost 595 ps at global route (top-place-5). Such cells
# move to the nearer end of their channel, where the horizontal runs are.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svd_partition"} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 8.0]
set moved 0
foreach {west east} [list [lindex $partitions 0] [lindex $partitions 1] [lindex $partitions 2] [lindex $partitions 3]] {
  set low [expr {[$west yMin] + $reach}]
  set high [expr {[$west yMax] - $reach}]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < [$west xMax] || $x >= [$east xMin] || $y < $low || $y > $high} {
      continue
    }
    if {$y - [$west yMin] < [$west yMax] - $y} {
      set y [expr {[$west yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$west yMax] + $row_height}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "grt_layers.tcl: $moved cells moved from the middle of the channels between partitions"
if {$moved} {
  detailed_placement
}

# Repair splits nets longer than 100 um, so that the repeaters of a run through a channel stand
# about as far apart as the tree's trunk buffers. It aims 20% under the slew limit, because the
# far pins of a 97-pin reset net in u_pending read 294 ps at global route and 375 ps routed,
# against 320 (release-1 and release-2).
if {![llength [info commands orfs_repair_design_helper]]} {
  rename repair_design_helper orfs_repair_design_helper
  proc repair_design_helper {} {
    set arguments {-verbose -max_wire_length 100 -slew_margin 20}
    append_env_var arguments CAP_MARGIN -cap_margin 1
    log_cmd repair_design {*}$arguments
  }
}

set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

source [file join [file dirname [info script]] .. common gated_ndr.tcl]

# The tree's buffers are held again, since the database may come from a tree run without the hold.
source [file join [file dirname [info script]] .. common clock_dont_touch.tcl]
