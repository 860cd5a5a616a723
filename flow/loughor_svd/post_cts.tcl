# Each end channel's port registers get a trunk of their own: a pickup buffer on the clock port's
# net, repeaters along the north channel every 60 um, a tap buffer in the middle of the end
# channel and a leaf buffer for every 24 registers. Delay buffers are added before the tap until
# the registers' mean arrival comes nearest the mean of the tree's registers at both corners.
# Each partition's clock pin gets such a trunk too, tuned so that the pin's arrival plus the
# view's insertion meets that mean, because the tree builder left the four pins 60 ps apart at
# SS and u_part0/clk 46.3 ps from the port registers' mean (release-2).
# The input registers of each port hang PORT_EARLY_LEAD tap buffers ahead of the rest, and the
# count of delay buffers centres both groups on the mean. Their hold check at FF is against the
# mean with no common clock path, and hold buffers there cost 2.7 times their FF delay in setup
# at SS, where a clock buffer costs 1.7 times.
# The tuning reads placement parasitics, under which the tree's registers arrive later and each
# trunk earlier than once routed; each trunk's target therefore comes earlier by the shift that
# CLOCK_TRUNK_SHIFT gives it (config.mk says where the figures come from).
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::port_trunk_spacing [ord::microns_to_dbu 60.0]
set ::port_leaf_size 24
set ::port_early_lead $::env(PORT_EARLY_LEAD)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svd_partition"} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set core [$block getCoreArea]
set ::port_trunk_y [expr {([[lindex $partitions 0] yMax] + [$core yMax]) / 2}]
set ::port_tap_y [expr {([$core yMin] + [$core yMax]) / 2}]

# arrival of a clock pin at each corner, in ps
proc port_clock_arrival {iterm} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
  set found {}
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
    dict set found $corner [expr {$seconds * 1e12}]
  }
  return $found
}

proc port_clock_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc port_clock_leaves {block master prefix registers net} {
  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $registers]
  set groups [expr {int(ceil(double([llength $ordered]) / $::port_leaf_size))}]
  set per_group [expr {int(ceil(double([llength $ordered]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    set leaf [port_clock_buffer $block $master ${prefix}_$group \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $net]
    foreach iterm $members {
      $iterm connect $leaf
    }
  }
}

# the trunk from a pickup beside the clock pin through the points to the tap, and the leaves
# below the tap; the early registers' leaves hang lead tap buffers further up
proc port_clock_build {block master prefix registers early extra points} {
  set spacing $::port_trunk_spacing
  set channel_y $::port_trunk_y
  set clock [$block findBTerm clk]
  set pin [$clock getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {$channel_y}]
  set net [port_clock_buffer $block $master ${prefix}_pickup $x $y [$clock getNet]]
  set points [linsert $points 0 [list $x $channel_y]]
  lassign [lindex $points end] end_x end_y
  set index 0
  set here [list $x $y]
  foreach point $points {
    lassign $here from_x from_y
    lassign $point to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {int($length / $spacing)}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / ($steps + 1)}]
      set net [port_clock_buffer $block $master ${prefix}_trunk_$index \
        [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}] $net]
      incr index
    }
    set here $point
  }
  set early_net $net
  for {set count $extra} {$count >= 0} {incr count -1} {
    set net [port_clock_buffer $block $master ${prefix}_tap_$count $end_x $end_y $net]
    if {$count == $::port_early_lead} {
      set early_net $net
    }
  }

  port_clock_leaves $block $master ${prefix}_leaf $registers $net
  if {[llength $early]} {
    port_clock_leaves $block $master ${prefix}_early_leaf $early $early_net
  }
}

proc port_clock_remove {block prefix} {
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $net
      }
    }
  }
}

# error of the port registers' mean arrival against the tree's mean, in ps at each corner
proc port_clock_error {registers target} {
  sta::worst_slack_cmd max
  set error {}
  foreach corner [dict keys $target] {
    set total 0.0
    foreach iterm $registers {
      set total [expr {$total + [dict get [port_clock_arrival $iterm] $corner]}]
    }
    dict set error $corner [expr {$total / [llength $registers] - [dict get $target $corner] * 1e12}]
  }
  return $error
}

proc port_clock_try {block master prefix registers early target extra points} {
  port_clock_remove $block $prefix
  port_clock_build $block $master $prefix $registers $early $extra $points
  detailed_placement
  estimate_parasitics -placement
  set errors {}
  foreach {group members} [list registers $registers "early registers" $early] {
    if {![llength $members]} {
      continue
    }
    set error [port_clock_error $members $target]
    puts "post_cts.tcl: $prefix $group [join [lmap {c e} $error {format "%s %+.1f" $c $e}] {, }] ps from the\
      mean with $extra delay buffers"
    lappend errors $error
  }
  return $errors
}

# The first round measures the trunk alone, the second the delay of a buffer at each corner, and
# the third takes the count that leaves the smaller error at the worse corner.
proc port_clock_tune {block master prefix registers early target points} {
  # the target moves earlier by the trunk's routed shift (CLOCK_TRUNK_SHIFT in config.mk)
  if {[dict exists $::env(CLOCK_TRUNK_SHIFT) $prefix]} {
    lassign [dict get $::env(CLOCK_TRUNK_SHIFT) $prefix] slow fast
    set target [dict create slow [expr {[dict get $target slow] - $slow * 1e-12}] \
      fast [expr {[dict get $target fast] - $fast * 1e-12}]]
    puts "post_cts.tcl: $prefix target $slow ps earlier at slow, $fast ps at fast, for the routed shift"
  } else {
    error "post_cts.tcl: CLOCK_TRUNK_SHIFT names no shift for $prefix"
  }
  set bare [port_clock_try $block $master $prefix $registers $early $target 0 $points]
  set first [expr {max(1, int(round(-[dict get [lindex $bare 0] slow] / 22.0)))}]
  set trial [port_clock_try $block $master $prefix $registers $early $target $first $points]
  set best 0
  set best_miss 1e9
  for {set count 0} {$count <= 3 * $first} {incr count} {
    set miss 0.0
    foreach bare_group $bare trial_group $trial {
      dict for {corner value} $bare_group {
        set step [expr {([dict get $trial_group $corner] - $value) / $first}]
        set miss [expr {max($miss, abs($value + $count * $step))}]
      }
    }
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $count
    }
  }
  if {$best != $first} {
    port_clock_try $block $master $prefix $registers $early $target $best $points
  }
}

estimate_parasitics -placement
set target [lindex [::clock_arrival::measure clk] 2]
dict for {side pins} $::port_clock_pins {
  set registers {}
  set early {}
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set is_early 0
    foreach pattern $::env(PORT_EARLY_CELLS) {
      if {[string match $pattern $name]} {
        set is_early 1
      }
    }
    if {$is_early} {
      lappend early $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $early] || ![llength $registers]} {
    error "post_cts.tcl: $side port has [llength $early] early and [llength $registers] other registers"
  }
  set end_x [expr {$side eq "west" ? [$core xMin] + 2000 : [$core xMax] - 2000}]
  set points [list [list $end_x $::port_trunk_y] [list $end_x $::port_tap_y]]
  port_clock_tune $block $buffer_master ${side}_port $registers $early $target $points
}

# The partitions' clock pins leave the tree builder's nets, whose buffers that then drive nothing
# are removed, and the partition registers' mean insertion at each corner, written beside its
# views, comes off the target, so that their mean meets the tree's mean.
set insertion {}
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
  set view [lsearch -inline -glob $files *svd_partition_*.lib]
  set path [file rootname $view].insertion
  if {![file exists $path]} {
    error "post_cts.tcl: no $path beside the partition's view"
  }
  set in [open $path]
  set picoseconds [string trim [read $in]]
  close $in
  if {![string is double -strict $picoseconds] || $picoseconds <= 0} {
    error "post_cts.tcl: $path holds no insertion"
  }
  puts "post_cts.tcl: partition insertion $picoseconds ps at $corner"
  dict set insertion $corner [expr {$picoseconds * 1e-12}]
}
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svd_partition"} {
    lappend parts [$inst getName]
  }
}
foreach part [lsort $parts] {
  set iterm [[$block findInst $part] findITerm clk]
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![[$inst getMaster] isCoreAutoPlaceable] || [$inst findITerm A] eq "NULL"} {
      break
    }
    set above [[$inst findITerm A] getNet]
    puts "post_cts.tcl: [$inst getName] drove only $part/clk, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
  set part_target [dict map {corner seconds} $target {expr {$seconds - [dict get $insertion $corner]}}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set points [list [list $pin_x $::port_trunk_y]]
  port_clock_tune $block $buffer_master ${part}_clock [list $iterm] {} $part_target $points
}
detailed_placement

# the top's own chains again, leaf by leaf
set ::scan_order leaf
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
unset ::scan_order
estimate_parasitics -placement

# Hold repair on the top's scan paths takes more buffers than repair's default share of 20% of
# the instances (RSZ-0060 after 11,903 in top-place-5), so the share is raised to 40%.
if {![llength [info commands orfs_repair_timing_helper]]} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    orfs_repair_timing_helper -max_buffer_percent 40 {*}$args
  }
}
source [file join [file dirname [info script]] .. common post_cts.tcl]
