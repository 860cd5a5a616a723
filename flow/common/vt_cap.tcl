set slvt_limit $::env(SLVT_CAP)
set slack_floor $::env(SLVT_SWAP_SLACK)

# the worst slack comes from a path search, since the session's running figure goes stale after
# replace_cell
proc vt_cap_worst_slack {} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

estimate_parasitics -placement
set wns_before [vt_cap_worst_slack]

set total 0
set slvt_cells {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_[A-Z]+$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend slvt_cells $inst
  }
}
set allowed [expr {int(floor($slvt_limit * $total))}]
set excess [expr {[llength $slvt_cells] - $allowed}]
puts "vt_cap: [llength $slvt_cells] of $total cells are SLVT, [expr {max(0, $excess)}] over the cap"

# The SLVT cells with the most setup slack go to their LVT twins of the same footprint, in rounds,
# and none with less than SLVT_SWAP_SLACK ps.
set swapped 0
while {$excess > 0} {
  set ranked {}
  foreach inst $slvt_cells {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack >= $slack_floor} {
      lappend ranked [list $slack $inst]
    }
  }
  if {![llength $ranked]} {
    break
  }
  set round [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($excess, 500) - 1}]]
  foreach entry $round {
    set inst [lindex $entry 1]
    set lvt_master "[string range [get_property $inst ref_name] 0 end-2]L"
    replace_cell $inst $lvt_master
    if {[get_property $inst ref_name] ne $lvt_master} {
      error "vt_cap.tcl: [get_full_name $inst] did not become $lvt_master"
    }
    set slvt_cells [lsearch -all -inline -not -exact $slvt_cells $inst]
    incr excess -1
    incr swapped
  }
}

set wns_after [vt_cap_worst_slack]
puts "vt_cap: $swapped cells to LVT, [llength $slvt_cells] SLVT left\
  ([format %.1f [expr {100.0 * [llength $slvt_cells] / $total}]]%), worst slack\
  [format %.1f $wns_before] -> [format %.1f $wns_after] ps"
if {$excess > 0} {
  puts "vt_cap: $excess SLVT cells over the cap have less than $slack_floor ps of slack"
}
