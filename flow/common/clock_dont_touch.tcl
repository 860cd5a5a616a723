# Timing repair leaves the clock tree's buffers as they are. At global route it had swapped the
# root and the 19 delay buffers in front of u_pending/u_state_gate to SLVT, which brought the
# gate's branch 63 ps ahead of the tree at SS and its enable path to -143.8 ps (release-2).
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "clock_dont_touch: $held clock buffers held"
