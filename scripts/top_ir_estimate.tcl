# Static IR drop of one rail by OpenROAD's solver, with the feed points, instance power and layer
# resistances that sign-off's ir check takes. The solver takes a hardened block's current at the
# middle of each of its supply pin shapes, which the partition's abstract cuts at the block's own
# vias (flow/common/supply_pieces.tcl). IR_PINS=whole keeps the pins as the database has them,
# and so solves sign-off's own problem. IR_PINS=profile draws the block's current instead at
# every via under its pins, in the shares of the block's own ir run, with the pins as plain wires.
proc fail {message} {
  puts "FAIL top_ir_estimate: $message"
  exit 1
}

foreach name {IR_ODB IR_NET IR_INPUTS IR_STEM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file {inputs.tcl watts.tsv} {
  if {![file readable $::env(IR_INPUTS)/$file]} { fail "no $::env(IR_INPUTS)/$file" }
}
if {![file readable $::env(IR_ODB)]} { fail "no database $::env(IR_ODB)" }
source $::env(IR_INPUTS)/inputs.tcl
set model [expr {[info exists ::env(IR_PINS)] ? $::env(IR_PINS) : "whole"}]
if {$model ni {whole profile}} { fail "IR_PINS $model is neither whole nor profile" }
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} { fail "no net $::env(IR_NET) in [$block getName]" }
if {[$net getSigType] ni {POWER GROUND}} { fail "$::env(IR_NET) is a [$net getSigType] net, not a supply" }
set ground [expr {[$net getSigType] eq "GROUND"}]

# a trial change of the grid, drawn on the database before the solve
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  if {![file readable $::env(IR_GRID)]} { fail "no grid change $::env(IR_GRID)" }
  source $::env(IR_GRID)
}

# layer resistances of the kit
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} { fail "no layer $layer in the technology" }
  $found setResistance $value
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $ir_volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# instance power
set watts [dict create]
set file [open $::env(IR_INPUTS)/watts.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name value
  if {![string is double -strict $value]} { fail "unread line in watts.tsv: $line" }
  dict set watts $name $value
}
close $file
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set value [dict get $watts $name]
  psm::set_inst_power $inst [sta::cmd_scene] $value
  set total [expr {$total + $value}]
  incr matched
}
if {$matched != [dict size $watts]} {
  fail "[expr {[dict size $watts] - $matched}] of [dict size $watts] powered instances are not in the database"
}
if {abs($total * 1e3 - $ir_power_mw) > 1e-6 * $ir_power_mw} {
  fail "power set [format %.3f [expr {$total * 1e3}]] mW, the power run gives [format %.3f $ir_power_mw] mW"
}
puts "POWER [format %.3f [expr {$total * 1e3}]] mW on $matched instances"

# hardened blocks' supply pins
set masters {}
foreach name $ir_blocks {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "no master of the hardened block $name" }
  lappend masters $master
}
if {$model ne "whole" && ![llength $masters]} { fail "IR_PINS=$model, and [$block getName] has no hardened block" }

# a point of a block's own frame in the top's
proc place_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  fail "[$inst getName] is placed [$inst getOrient], which the profile does not turn"
}

if {$model eq "profile"} {
  set blocks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] in $masters} { lappend blocks $iterm }
  }
  if {![llength $blocks]} { fail "no hardened block on $::env(IR_NET)" }

  # the loads' masters, a pin-wide square on the pin layer, read as LEF so that the timer knows them
  set shapes {}
  foreach master $masters {
    set profile $::env(IR_INPUTS)/profile_[$master getName]_$::env(IR_NET).tsv
    if {![file readable $profile]} { fail "no current profile $profile" }
    set file [open $profile]
    set rows [split [string trim [read $file]] \n]
    close $file
    set layer_name [lindex [split [lindex $rows 0] \t] 0]
    set width {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne [$net getSigType]} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer_name} continue
          set narrow [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
          set width [expr {$width eq "" ? $narrow : min($width, $narrow)}]
        }
      }
    }
    if {$width eq ""} { fail "[$master getName] has no $::env(IR_NET) pin on $layer_name, the layer of its profile" }
    dict set shapes [$master getName] [list $rows $layer_name $width]
  }
  set lef [open $::env(IR_STEM).loads.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  set use [expr {$ground ? "GROUND" : "POWER"}]
  foreach {name shape} $shapes {
    lassign $shape rows layer_name width
    set side [expr {double($width) / $units}]
    puts $lef "MACRO ir_load_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $lef "  PIN $::env(IR_NET)\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer_name ;"
    puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $::env(IR_NET)\nEND ir_load_$name"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $::env(IR_STEM).loads.lef

  set stripes [odb::dbSWire_create $net ROUTED]
  set loads 0
  set drawn 0.0
  foreach iterm $blocks {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} { fail "no power for the hardened block $name" }
    set block_watts [dict get $watts $name]
    lassign [dict get $shapes [[$inst getMaster] getName]] rows layer_name width
    set load [[ord::get_db] findMaster ir_load_[[$inst getMaster] getName]]

    # the block's pins stay as wires of the top
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [place_point $inst [$box xMin] [$box yMin]] x0 y0
        lassign [place_point $inst [$box xMax] [$box yMax]] x1 y1
        odb::dbSBox_create $stripes [$box getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
      }
    }
    $iterm disconnect
    psm::set_inst_power $inst [sta::cmd_scene] 0.0

    # one load a via, centred on the via's node
    set share_sum 0.0
    foreach row $rows {
      lassign [split $row \t] row_layer x y share
      if {$row_layer ne $layer_name || ![string is double -strict $share]} { fail "unread profile line: $row" }
      lassign [place_point $inst [expr {round($x * $units)}] [expr {round($y * $units)}]] px py
      set sink [odb::dbInst_create $block $load ir_load_${name}_$loads]
      $sink setLocation [expr {$px - $width / 2}] [expr {$py - $width / 2}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $::env(IR_NET)] connect $net
      psm::set_inst_power $sink [sta::cmd_scene] [expr {$share * $block_watts}]
      set share_sum [expr {$share_sum + $share}]
      incr loads
    }
    if {abs($share_sum - 1.0) > 1e-6} { fail "the profile shares of $name add up to $share_sum" }
    set drawn [expr {$drawn + $block_watts}]
  }
  puts "PROFILE [format %.3f [expr {$drawn * 1e3}]] mW of $ir_blocks drawn at $loads vias"
}

# The solver feeds a net over all of its pins, so the pins become wires and the feed points
# become the one pin, as in sign-off.
set points [expr {[info exists ir_sources($::env(IR_NET))] ? $ir_sources($::env(IR_NET)) : {}}]
set pins {}
set top_level -1
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend pins [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
}
set wire [odb::dbSWire_create $net ROUTED]
foreach entry $pins {
  odb::dbSBox_create $wire {*}$entry STRIPE
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_estimate_source] }
set feed [odb::dbBPin_create $port]
set feeds {}
if {[llength $points]} {
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fail "no layer $layer_name for the source $point" }
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set square {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          # a wire-wide square at the point, kept inside the wire
          set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
          set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
          set bottom [expr {min(max($y - $width / 2, [$box yMin]), [$box yMax] - $width)}]
          set square [list $layer $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]]
          break
        }
      }
      if {$square ne ""} break
    }
    if {$square eq ""} { fail "no $layer_name wire of $::env(IR_NET) under the source $point" }
    lappend feeds $square
  }
} else {
  foreach entry $pins {
    if {[[lindex $entry 0] getRoutingLevel] == $top_level} { lappend feeds $entry }
  }
}
if {![llength $feeds]} { fail "$::env(IR_NET) has no feed point and no block pin" }
set file [open $::env(IR_STEM).sources.txt w]
foreach entry $feeds {
  odb::dbBox_create $feed {*}$entry
  puts $file "[[lindex $entry 0] getName] [lrange $entry 1 end]"
}
close $file
$feed setPlacementStatus FIRM
puts "SOURCES [llength $feeds] on $::env(IR_NET) ([expr {[llength $points] ? "configured points" : "block pins"}])"

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_STEM).voltage.csv

# worst drop against the level's limit
set file [open $::env(IR_STEM).voltage.csv]
gets $file
set worst -1.0
set where {}
set nodes 0
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unread line in $::env(IR_STEM).voltage.csv: $line"
  }
  set volts [lindex $fields 5]
  set drop [expr {$ground ? $volts : $ir_volts - $volts}]
  if {$drop > $worst} {
    set worst $drop
    set where [lrange $fields 0 4]
  }
  incr nodes
}
close $file
if {!$nodes} { fail "no node in $::env(IR_STEM).voltage.csv" }
set percent [expr {$worst / $ir_volts * 100}]
set verdict [expr {$percent <= $ir_limit_pct ? "PASS" : "FAIL"}]
lassign $where instance terminal layer x y
switch $model {
  whole { set label "pins whole" }
  profile { set label "blocks drawn by their profile" }
}
puts "$verdict top_ir_estimate: [$block getName] $::env(IR_NET) [format %.2f $percent]%\
([format %.2f [expr {$worst * 1e3}]] mV) at most $ir_limit_pct%, worst at $instance $layer ($x, $y),\
$nodes nodes, $label"
