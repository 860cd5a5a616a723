# The partition's abstract in the routed top, made the one that the partition's views last wrote
# (REFRESH_LEF), on 5_route.odb. The database keeps the master that the floorplan read. A newer
# LEF may differ from it only in how its shapes are cut into boxes: the pins and obstructions of
# the two, merged where boxes touch, must cover the same area on each layer, with the same pins,
# size and site. Otherwise the stage fails and writes nothing. With the LEF's boxes already in
# the database, it writes nothing either. Each copy of the block keeps its place, orientation,
# placement status and the net of every pin.
proc fail {message} {
  puts "FAIL abstract_refresh: $message"
  exit 1
}

foreach name {REFRESH_LEF REFRESH_MASTER RESULTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set lef $::env(REFRESH_LEF)
set name $::env(REFRESH_MASTER)
if {![file readable $lef]} { fail "no LEF $lef" }
set odb $::env(RESULTS_DIR)/5_route.odb
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]

# boxes as {layer xMin yMin xMax yMax}, merged along a row or column where they touch
proc merged {boxes} {
  for {set pass 0} {$pass < 2} {incr pass} {
    # pass 0 joins boxes of one row (same layer, yMin, yMax), pass 1 of one column
    set key [expr {$pass ? {0 1 3} : {0 2 4}}]
    set start [expr {$pass ? 2 : 1}]
    set sorted [lsort -index $start -integer $boxes]
    # lsort is stable, so the last sort gives the first key
    foreach index [lreverse $key] { set sorted [lsort -index $index $sorted] }
    set result {}
    foreach box $sorted {
      set last [lindex $result end]
      if {[llength $last] && [lmap i $key {lindex $last $i}] eq [lmap i $key {lindex $box $i}]
          && [lindex $box $start] <= [lindex $last $start+2]} {
        lset last $start+2 [expr {max([lindex $last $start+2], [lindex $box $start+2])}]
        lset result end $last
      } else {
        lappend result $box
      }
    }
    set boxes $result
  }
  return [lsort $boxes]
}

proc boxes_of {shapes} {
  set boxes {}
  foreach box $shapes {
    if {[$box isVia]} {
      fail "a via in a pin or obstruction of [$box getBoxOwner]: the stage compares boxes only"
    }
    lappend boxes [list [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# {pin: {signal type, direction, boxes}} and the obstructions, as raw and as merged boxes
proc shapes {master how} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      if {[llength [$mpin getPolygonGeometry]]} {
        fail "pin [$mterm getName] of [$master getName] has polygons"
      }
      lappend boxes {*}[boxes_of [$mpin getGeometry]]
    }
    set boxes [expr {$how eq "merged" ? [merged $boxes] : [lsort $boxes]}]
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] $boxes]
  }
  if {[llength [$master getPolygonObstructions]]} {
    fail "[$master getName] has polygon obstructions"
  }
  set obstructions [boxes_of [$master getObstructions]]
  set obstructions [expr {$how eq "merged" ? [merged $obstructions] : [lsort $obstructions]}]
  set site [$master getSite]
  set site [expr {$site eq "NULL" ? "" : [$site getName]}]
  return [list [$master getWidth] [$master getHeight] [$master getOrigin] $site \
    [lsort -stride 2 -index 0 $pins] $obstructions]
}

# The flow marks the block's clock pin CLOCK, where the LEF says SIGNAL; that mark carries over.
proc carry_types {from to} {
  foreach mterm [$to getMTerms] {
    set other [$from findMTerm [$mterm getName]]
    if {$other eq "NULL"} continue
    set types [list [$other getSigType] [$mterm getSigType]]
    if {[lindex $types 0] ne [lindex $types 1] && [lsort -unique $types] eq {CLOCK SIGNAL}} {
      $mterm setSigType [$other getSigType]
    }
  }
}

set old [$db findMaster $name]
if {$old eq "NULL"} { fail "no master $name in $odb" }
set old_lib [$old getLib]
set lib_name [$old_lib getName]
if {[llength [$old_lib getMasters]] != 1} { fail "the library $lib_name holds more than $name" }

# The LEF loads under a second name beside the database's copy; read_lef names a library after
# its file.
set work $::env(RESULTS_DIR)/abstract_refresh
file mkdir $work
set side_lef $work/${lib_name}_refresh.lef
file copy -force $lef $side_lef
read_lef -library $side_lef
set side_lib [$db findLib ${lib_name}_refresh]
if {$side_lib eq "NULL"} { fail "$lef did not load" }
set new [$side_lib findMaster $name]
if {$new eq "NULL"} { fail "$lef has no macro $name" }
carry_types $old $new

if {[shapes $old raw] eq [shapes $new raw]} {
  puts "abstract_refresh: $name in $odb already has the boxes of $lef; nothing written"
  exit 0
}
if {[shapes $old merged] ne [shapes $new merged]} {
  set parts {width height origin site pins obstructions}
  foreach part $parts a [shapes $old merged] b [shapes $new merged] {
    if {$a ne $b} { puts "abstract_refresh: the ${part} differ" }
  }
  fail "$lef covers other shapes than the master of $name in $odb; the top needs a new layout"
}

# each copy, with what must survive the swap
proc state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [lsort -stride 2 -index 0 $nets]]
}

proc swap_all {from to} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $from} continue
    set before [state $inst]
    if {![$inst swapMaster $to]} { fail "[$inst getName] does not take the new master" }
    if {[state $inst] ne $before} { fail "[$inst getName] changed place or nets in the swap" }
    incr count
  }
  return $count
}

# Swap to the side copy, drop the old library, then load the LEF under the library's own name
# and swap again, so that the database names its library as a new floorplan would.
set copies [swap_all $old $new]
if {!$copies} { fail "no instance of $name in $odb" }
odb::dbLib_destroy $old_lib
read_lef -library $lef
set own_lib [$db findLib $lib_name]
if {$own_lib eq "NULL"} { fail "$lef did not load as $lib_name" }
set own [$own_lib findMaster $name]
carry_types $new $own
swap_all $new $own
odb::dbLib_destroy $side_lib
if {[$db findLib ${lib_name}_refresh] ne "NULL"} {
  fail "the side library is still in the database"
}

set count 0
dict for {pin entry} [lindex [shapes $own raw] 4] {
  lassign $entry type direction boxes
  if {$type in {POWER GROUND}} { incr count [llength $boxes] }
}
puts "abstract_refresh: $copies copies of $name take the boxes of $lef, $count supply pin boxes"
write_db $odb
