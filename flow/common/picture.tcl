# outlines of the die, the instances and the pins, for picture.py
read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]
proc um {value} { return [ord::dbu_to_microns $value] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts $out "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set kind flop
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  }
  puts $out "$kind [box [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "pin [box $shape]"
    }
  }
}
close $out
