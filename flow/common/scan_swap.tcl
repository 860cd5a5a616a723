set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap.tcl: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set flops {}
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}

# each flop is created again under its own name, because odb swaps only masters with the same pins
foreach flop $flops {
  lassign $flop inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no master $scan_master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
}

puts "scan_swap: [llength $flops] flops swapped to SDFH, [llength $unswapped] left as they are"
foreach entry $unswapped {
  puts "  not swapped: $entry"
}
