source flow/open_layout.tcl

set corner $::env(LEAD_CORNER)
set report $::env(LEAD_REPORT)
set lib_dir $kit/lib/NLDM

# one corner's libraries, as sign-off times it
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_2*.lib*]
}
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${corner}_nldm_2*.lib*]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/l2dl_func.sdc
read_spef $build/final/l2dl.spef
set block [ord::get_db_block]

set lines {}
lappend lines "corner $corner, func mode with the grade's derates, $build/final/l2dl.spef"

# every register and macro clock pin of each clock, late arrivals
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    lappend macro_clock_pins $pin
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
    }
  }
}
lappend lines [format "%-9s %6s %9s %9s %8s" clock sinks earliest latest skew]
dict for {clock values} $arrivals {
  set sorted [lsort -real $values]
  lappend lines [format "%-9s %6d %9.1f %9.1f %8.1f" $clock [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Each macro clock pin against the worst hold path into the pins that it
# clocks: the launching register's clock latency less the macro's, with the
# reconvergence credit, is the lead in hold terms.
proc clock_terms {path_text} {
  set latencies {}
  set credit 0.0
  foreach line [split $path_text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend latencies $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    }
  }
  if {[llength $latencies] != 2} { error "clock-lead: no launch and capture latency in a path" }
  return [list {*}$latencies $credit]
}

lappend lines ""
lappend lines [format "%-44s %7s %7s %7s %7s %7s" "macro" macro launch credit lead slack]
set leads {}
set macros {}
foreach pin $macro_clock_pins {
  set cell [get_cells -of_objects $pin]
  dict set macros [get_full_name $cell] $cell
}
foreach macro [lsort [dict keys $macros]] {
  set ends {}
  foreach pin [get_pins -of_objects [dict get $macros $macro] -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend ends $pin }
  }
  report_checks -path_delay min -to $ends -format full -digits 1 > $report.path
  set channel [open $report.path]
  set text [read $channel]
  close $channel
  file delete $report.path
  if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "clock-lead: no hold path into $macro"
  }
  lassign [clock_terms $text] launch capture credit
  set lead [expr {$launch - $capture - $credit}]
  lappend leads $lead
  lappend lines [format "%-44s %7.1f %7.1f %7.1f %7.1f %7.1f" $macro $capture $launch $credit $lead $slack]
}
if {[llength $leads] == 0} { error "clock-lead: no macro clock pin with a hold path" }
set sorted [lsort -real $leads]
lappend lines [format "lead in hold terms over %d macros: %.1f to %.1f ps, mean %.1f ps" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
  [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
