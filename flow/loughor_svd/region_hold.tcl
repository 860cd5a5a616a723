# Legalization after region_pull.tcl spreads the cells that it stacked on the region's edge, and
# in release 1.0 it pushed five output registers 4 um back into the south channel. Each such cell
# goes to the nearest free sites of its own row inside the region.
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svd_partition"} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set region_west [[lindex $partitions 1] xMax]
set region_east [[lindex $partitions 2] xMin]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set origin_x [lindex [$row getOrigin] 0]
set pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $site_width}]
set margin [ord::microns_to_dbu 3.0]

# occupied spans and orientation of each row, keyed by the row's lower edge
set orients [dict create]
set row_height [[$row getSite] getHeight]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set spans [dict create]
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$middle > $region_west && $middle < $region_east} {
    continue
  }
  if {[$inst isFixed] || [$inst getGroup] ne "NULL"
      || [regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend strays $inst
}

proc region_hold_free {row_spans x_low x_high pad} {
  foreach span $row_spans {
    lassign $span low high
    if {$low < $x_high + $pad && $high > $x_low - $pad} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach inst $strays {
  set box [$inst getBBox]
  set old_x [$box xMin]
  set old_y [$box yMin]
  set width [expr {[$box xMax] - $old_x}]
  # the free sites nearest the old place, past the margin on the side that the cell came from,
  # in its own row and the ten rows on either side
  if {$old_x < $region_west} {
    set start [expr {$region_west + $margin}]
    set step $site_width
  } else {
    set start [expr {$region_east - $margin - $width}]
    set step [expr {-$site_width}]
  }
  set start [expr {$origin_x + (($start - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set best ""
  for {set offset -10} {$offset <= 10} {incr offset} {
    set y [expr {$old_y + $offset * $row_height}]
    if {![dict exists $orients $y]} {
      continue
    }
    set row_spans [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    for {set x $start} {abs($x - $start) < [ord::microns_to_dbu 60.0]} {incr x $step} {
      if {[region_hold_free $row_spans $x [expr {$x + $width}] $pad]} {
        set cost [expr {abs($x - $old_x) + abs($y - $old_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "region_hold.tcl: no free site in the region for [$inst getName]"
  }
  lassign $best cost x y
  $inst setOrient [dict get $orients $y]
  $inst setLocation $x $y
  dict lappend spans $y [list $x [expr {$x + $width}]]
  puts "region_hold.tcl: [$inst getName] moved [ord::dbu_to_microns $cost] um into the top region"
  incr moved
}
puts "region_hold.tcl: $moved cells moved back into the top region"
# check_placement stops the run on an overlap or an off-site cell
if {$moved} {
  check_placement -verbose
}

source [file join [file dirname [info script]] .. common vt_cap.tcl]
