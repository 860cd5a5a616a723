# The tree builder gives the root nets of every gated subtree a double-spacing rule, 120 nets at
# the top, 64 of them in the output buffer's 32 entry gates. Those subtrees span a few um, and in
# release-2's first detailed-route iteration 5,400 of 24,724 markers lay in the 50 um square of
# that buffer, and every marker left after the fifth iteration was there, on those nets. The rule
# is taken off every net at or below a clock gate, and kept on the ungated trunk.
set block [ord::get_db_block]
set cleared 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
puts "gated_ndr: the non-default rule taken off $cleared nets at or below a clock gate"
