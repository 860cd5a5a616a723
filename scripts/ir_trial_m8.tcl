# Stands in for the proposed M8 straps of 4.8 um (flow/loughor_svd/pdn.tcl) on a database built
# with 1.6 um. Each strap grows upward, so its vias keep their cuts; pdngen would give the wider
# straps larger arrays, so the figure is somewhat pessimistic.
set width 4.8
set grown 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
    set extra [expr {round($width * $units) - ([$box yMax] - [$box yMin])}]
    if {$extra <= 0} continue
    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $extra}] STRIPE
    incr grown
  }
}
if {!$grown} { fail "no M8 strap of $::env(IR_NET) to widen" }
puts "GRID $grown M8 straps of $::env(IR_NET) at $width um"
