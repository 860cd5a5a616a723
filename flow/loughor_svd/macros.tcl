# partitions in a row, west to east P0 P1, top region, P2 P3, with 10 um channels
# P2 and P3 are mirrored so that their interface ends face the top region
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [ord::dbu_to_microns [$die xMin]]
set die_east [ord::dbu_to_microns [$die xMax]]
set die_south [ord::dbu_to_microns [$die yMin]]
set channel 10.0

set partitions [dict create]
set memories {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "svd_partition"} {
    if {![regexp {part[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "macros.tcl: no partition index in [$inst getName]"
    }
    dict set partitions $index $inst
  } elseif {[string match fakeram* $master_name]} {
    lappend memories $inst
  }
}
if {[dict size $partitions] != 4} {
  error "macros.tcl: expected 4 partitions, found [dict size $partitions]"
}

set part_master [[dict get $partitions 0] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set region_width [expr {$die_east - $die_west - 4 * $part_width - 6 * $channel}]
set region_west [expr {$die_west + 3 * $channel + 2 * $part_width}]
set region_east [expr {$region_west + $region_width}]
set south [expr {$die_south + $channel}]

dict for {index inst} $partitions {
  if {$index < 2} {
    set west [expr {$die_west + $channel + $index * ($part_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $west $south] -orientation R0
  } else {
    set west [expr {$region_east + $channel + ($index - 2) * ($part_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $west $south] -orientation MY
  }
  $inst setPlacementStatus LOCKED
}

# top region SRAMs in the middle of its north side: the norm table mirrored, facing the first
# pending column across a channel; the second pending macro stacked below the first, the third
# east of them, mirrored to face east
set region_north [expr {$south + [ord::dbu_to_microns [$part_master getHeight]]}]
set norm {}
set pending {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend norm $inst
  } else {
    lappend pending $inst
  }
}
if {[llength $norm] != 1 || [llength $pending] != 3} {
  error "macros.tcl: expected 1 norm table and 3 pending macros, found [llength $norm] and [llength $pending]"
}

set norm_master [[lindex $norm 0] getMaster]
set norm_width [ord::dbu_to_microns [$norm_master getWidth]]
set norm_height [ord::dbu_to_microns [$norm_master getHeight]]
set pending_master [[lindex $pending 0] getMaster]
set pending_width [ord::dbu_to_microns [$pending_master getWidth]]
set pending_height [ord::dbu_to_microns [$pending_master getHeight]]
set pair_channel 8.0

set group_width [expr {$norm_width + $pair_channel + 2 * $pending_width}]
set x [expr {$region_west + ($region_width - $group_width) / 2}]
place_macro -macro_name [[lindex $norm 0] getName] -location [list $x [expr {$region_north - $norm_height}]] -orientation MY
set x [expr {$x + $norm_width + $pair_channel}]
place_macro -macro_name [[lindex $pending 0] getName] -location [list $x [expr {$region_north - $pending_height}]] -orientation R0
place_macro -macro_name [[lindex $pending 1] getName] -location [list $x [expr {$region_north - 2 * $pending_height}]] -orientation R0
set x [expr {$x + $pending_width}]
place_macro -macro_name [[lindex $pending 2] getName] -location [list $x [expr {$region_north - $pending_height}]] -orientation MY
foreach inst [concat $norm $pending] {
  $inst setPlacementStatus LOCKED
}
