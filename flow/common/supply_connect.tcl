# The clock buffers held dont_touch through the repairs (clock_dont_touch.tcl) are skipped by
# global_connect (ODB-0383), which left 896 of them without supply nets in release 1.0, so the
# hold is lifted while the supplies are tied and set again afterwards.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "supply_connect: [llength $held] held cells tied, $open supply pins left on no net"
if {$open} {
  error "supply_connect: $open supply pins on no net"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
