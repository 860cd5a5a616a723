# interface on the south edge and clock and test on the north edge, both over the datapath east of the macros
set block [ord::get_db_block]
set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
set datapath_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set datapath_west [expr {max($datapath_west, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set datapath_middle [expr {($datapath_west + $die_east) / 2}]

set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match {dn_*} $name] || [string match {up_*} $name] || [string match {part_id*} $name] || $name eq "rst_n"} {
    lappend south_pins $name
  } elseif {[string match {scan_*} $name] || $name in {clk test_mode}} {
    lappend north_pins $name
  } else {
    error "pins.tcl: no edge for port $name"
  }
}

set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$die_east - 72.0}]-[expr {$die_east - 2.0}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$datapath_middle - 6.0}]-[expr {$datapath_middle + 6.0}]
