# usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl
# FLAT_TOP and FLAT_PART: the levels' sign-off run folders; FLAT_CORNER: SS or FF; FLAT_MODE: func or shift;
# FLAT_REPORT: the report. FLAT_NO_SPEF=1 times without parasitics, as a smoke test only.

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# captured report text, which must match its pattern
proc section {title pattern command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$title: $message"
  }
  if {![regexp $pattern $text]} {
    fail "$title: no report ([string trim [string range $text 0 200]])"
  }
  set file [open $::report a]
  puts $file "== $title\n[string trimright $text]\n"
  close $file
  return $text
}

set top_run [setting FLAT_TOP]
set part_run [setting FLAT_PART]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set report [setting FLAT_REPORT]
set sdc [need [setting FLAT_SDC flow/loughor_svd/$mode.sdc]]
set partitions [setting FLAT_PARTITIONS "u_part0 u_part1 u_part2 u_part3"]
set unannotated_limit [setting FLAT_UNANNOTATED_MAX 10]
set with_spef [expr {[setting FLAT_NO_SPEF 0] == 0}]
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER is $corner, wanted SS or FF"
}

# inputs
set top_netlist [need $top_run/layout/final.v]
set part_netlist [need $part_run/layout/final.v]
if {$with_spef} {
  set top_spef [need $top_run/parasitics/$corner.spef]
  set part_spef [need $part_run/parasitics/$corner.spef]
}
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
# one scratch folder a session, since the corners and modes run side by side
set scratch [file dirname [file normalize $report]]/scratch_${corner}_$mode
file mkdir $scratch

set file [open $report w]
puts $file "flat timing of loughor_svd with $partitions, corner $corner, mode $mode"
puts $file "netlists: $top_netlist, $part_netlist"
if {$with_spef} {
  puts $file "parasitics: $top_spef, $part_spef"
} else {
  puts $file "parasitics: none (smoke test, wires are ideal)"
}
puts $file "note: SRAM arcs come from typical-only views and are estimates\n"
close $file

# Liberty of the corner, as sign-off reads it
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib [need $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date]
    # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so shift
    # mode would leave the gated registers untimed. A copy drops the falling arc's condition.
    if {$group eq "SEQ"} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set lib $scratch/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    lappend libs $lib
  }
}
# the SRAMs have a typical view only, so their arcs are estimates at both corners
lappend libs [need $kit/fakeram_256x64.lib] [need $kit/fakeram7_128x64.lib]
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}

# netlists, linked with no black box
read_verilog $part_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set failed [catch {link_design -no_black_boxes loughor_svd} message]
set text [sta::redirect_string_end]
if {$failed || ![sta::network_is_linked]} {
  set missing [regexp -all -inline {module \S+ not found for instance \S+} $text]
  fail "unlinked cells: [expr {[llength $missing] ? [lrange $missing 0 3] : $message}]"
}
set found [llength [get_cells $partitions]]
if {$found != [llength $partitions]} {
  fail "$found of the partitions $partitions found in the top"
}

# parasitics. OpenSTA's Verilog reader keeps a slash inside an escaped name as \/, so a SPEF
# that marks such slashes literal by another divider matches no name. A copy with the divider
# / and those slashes escaped is read instead.
proc read_parasitics {spef args} {
  set file [open $spef]
  set text [read $file]
  close $file
  if {[regexp -line {^\*DIVIDER (\S)} $text -> divider] && $divider ne "/"} {
    set start [string first "\n*NAME_MAP" $text]
    if {$start < 0} {
      set start [string first "\n*D_NET" $text]
    }
    set head [string range $text 0 $start]
    set body [string range $text [expr {$start + 1}] end]
    regsub -line {^\*DIVIDER \S} $head {*DIVIDER /} head
    regsub -all {([^\\])/} $body {\1\\/} body
    set spef $::scratch/[string map {/ _} [file dirname [file dirname $spef]]]_[file tail $spef]
    set file [open $spef w]
    puts -nonewline $file $head$body
    close $file
  }
  if {[catch {read_spef {*}$args $spef} message]} {
    fail "read_spef $args $spef: $message"
  }
}

if {$with_spef} {
  read_parasitics $top_spef
  foreach partition $partitions {
    read_parasitics $part_spef -path $partition
  }
  set text [section "parasitic annotation" {unannotated drivers} {report_parasitic_annotation -report_unannotated}]
  # a driver whose net has no load, such as an unused SRAM output, has nothing to annotate
  set loaded {}
  foreach name [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $name]
    if {[regexp {^Found} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > $unannotated_limit} {
    fail "[llength $loaded] loaded nets have no parasitics, at most $unannotated_limit: [lrange $loaded 0 4]"
  }
}

# constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# setup at the slow corner, hold at the fast one
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF)}
set text [section "worst slack, $check" "worst slack (?:$side )?$number" "report_worst_slack -$side -digits 1"]
regexp "worst slack (?:$side )?$number" $text -> worst
set text [section "total negative slack, $check" "tns (?:$side )?$number" "report_tns -$side -digits 1"]
regexp "tns (?:$side )?$number" $text -> total
section "worst path, $check" {slack} "report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1"

set summary "$corner $mode $check WNS $worst ps, TNS $total ps[expr {$with_spef ? "" : ", no parasitics"}]"
if {$worst ne "INF" && $worst < 0} {
  fail "$summary; see $report"
}
puts "PASS flat_timing: $summary"
