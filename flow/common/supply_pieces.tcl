# Supply pins in pieces for a block's abstract (abstract.tcl). Each box of a supply pin becomes
# pieces along its length, cut midway between the centres of the net's vias that end on the box's
# layer from below and lie within the box. A box with fewer than two such vias stays whole. The
# pieces replace the pins in the open database only, which the caller does not write back.
namespace eval supply_pieces {
  proc fail {message} {
    puts "FAIL supply_pieces: $message"
    exit 1
  }

  # {layer name} -> list of {x y}: centres of the net's vias whose top layer is that layer
  proc via_centres {net} {
    set centres [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL"} {
          fail "a via of [$net getName] has neither a technology nor a block via"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend centres [[$via getTopLayer] getName] [list $x $y]
      }
    }
    return $centres
  }

  # the cut points of one box: midway between the sorted via positions along its length
  proc cuts {positions} {
    set positions [lsort -integer -unique $positions]
    set result {}
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
      lappend result [expr {($a + $b) / 2}]
    }
    return $result
  }

  proc cut {block} {
    set straps 0
    set pieces 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
      set centres [via_centres $net]
      set boxes {}
      foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
          lappend boxes [list $status [$box getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
      }
      if {![llength $boxes]} { fail "supply pin [$bterm getName] has no shape" }
      foreach entry $boxes {
        lassign $entry status layer x0 y0 x1 y1
        set along [expr {$x1 - $x0 >= $y1 - $y0}]
        set positions {}
        set on {}
        if {[dict exists $centres [$layer getName]]} { set on [dict get $centres [$layer getName]] }
        foreach centre $on {
          lassign $centre x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend positions [expr {$along ? $x : $y}]
          }
        }
        set low [expr {$along ? $x0 : $y0}]
        set high [expr {$along ? $x1 : $y1}]
        set bounds [list $low {*}[cuts $positions] $high]
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
          if {$along} {
            odb::dbBox_create $bpin $layer $low $y0 $high $y1
          } else {
            odb::dbBox_create $bpin $layer $x0 $low $x1 $high
          }
          incr pieces
        }
        incr straps
      }
    }
    if {!$straps} { fail "[$block getName] has no supply pin" }
    return [dict create straps $straps pieces $pieces]
  }
}
