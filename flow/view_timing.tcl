source flow/view_corner.tcl

set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
set report $::env(VIEW_REPORT)
set spef [expr {[info exists ::env(TIMED_SPEF)] ? $::env(TIMED_SPEF) : "$build/final/l2dl.spef"}]

# The loads that the SDC sets are timed right only once the SPEF is read
# after them, so it is read on both sides of the SDC.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set lines {}
lappend lines [format "setup %s %s %.3f" $mode $corner [worst_slack -max]]
lappend lines [format "hold %s %s %.3f" $mode $corner [worst_slack -min]]

# port paths alone, where the port delays tell
proc worst_port_slack {side direction} {
  set ends [find_timing_paths {*}$direction -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "none" }
  format %.3f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}
foreach {label direction} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
  lappend lines "setup_$label $mode $corner [worst_port_slack max $direction]"
  lappend lines "hold_$label $mode $corner [worst_port_slack min $direction]"
}

# arrivals of the rising edge at the reference registers of the port delays
if {[info exists ::env(VIEW_ARRIVALS)]} {
  write_sdc -digits 6 $report.sdc
  set references {}
  set channel [open $report.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> kind clock braced plain]} {
      set pin [expr {$braced ne "" ? $braced : $plain}]
      dict set references $clock $pin 1
    }
  }
  close $channel
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      lappend lines [format "reference %s %s %.3f %.3f" $clock $pin \
        [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
    }
  }

  # insertion at the registers, midway between early and late, macros left out
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} continue
      lappend times [expr {($early + $late) / 2.0}]
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "insertion %s %.1f %.1f %.1f %d" $name $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
