# The SDC runs against stand-ins that record each command, and is written
# out again with its comments, its objects as the source names them and the
# reference registers of the port delays turned into numbers.
lassign $argv source_sdc max_file min_file out_file variant

proc fail {message} {
  puts stderr "export_sdc: $message"
  exit 1
}

# reference register and its early and late arrival, by clock
proc read_arrivals {file} {
  if {[catch {open $file} channel]} { fail "cannot read $file" }
  set found {}
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - clock pin early late
      if {[dict exists $found $clock]} { fail "$file names two reference registers for $clock" }
      dict set found $clock [list $pin $early $late]
    }
  }
  close $channel
  return $found
}
set max_arrivals [read_arrivals $max_file]
set min_arrivals [read_arrivals $min_file]
set max_corner [lindex [split [file rootname [file tail $max_file]] _] end]
set min_corner [lindex [split [file rootname [file tail $min_file]] _] end]

# objects stay as the source wrote them, with a nested query left bare so
# that it is run where the file is read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers current_design} {
  proc $command {args} [format {
    if {[llength $args] == 0} { return {[%1$s]} }
    return "\[%1$s [join [lmap word $args { expr {[string match {\[*\]} $word] ? $word : [list $word]} }]]\]"
  } $command]
}

# commands, kept by file and line
set records {}
set output_ports {}
set output_shift {}
proc record {frame words} {
  if {[dict get $frame type] ne "source"} { fail "[lindex $words 0] is not called from a file" }
  dict lappend ::records [list [file normalize [dict get $frame file]] [dict get $frame line]] [list command $words]
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_max_transition set_case_analysis
  set_driving_cell set_load set_disable_timing set_max_delay set_false_path set_multicycle_path
  set_clock_groups set_propagated_clock set_input_transition set_max_fanout set_max_capacitance} {
  proc $command {args} [format {record [info frame -1] [list %s {*}$args]} $command]
}
proc set_input_delay {args} { record [info frame -1] [port_delay set_input_delay $args] }
proc set_output_delay {args} { record [info frame -1] [port_delay set_output_delay $args] }

# at_mean_arrival marks its clock, and the port delays below put the arrival in.
proc at_mean_arrival {clock} { list -clock $clock -reference_pin @$clock }

# Input delays count from the reference register's late arrival for -max and
# its early arrival for -min, as the timer does. Output delays count the
# other way: setup is captured on the early arrival and hold on the late.
proc port_delay {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { return [list $command {*}$words] }
  set clock [string range [lindex $words $at+1] 1 end]
  set words [lreplace $words $at $at+1]
  set side [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "")}]
  if {$side eq ""} { fail "$command with a reference register needs -max or -min" }
  set value_at -1
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock}} { incr index; continue }
    if {[string is double -strict $word]} { set value_at $index; break }
  }
  if {$value_at < 0} { fail "$command has no delay: $words" }
  set arrivals [expr {$side eq "max" ? $::max_arrivals : $::min_arrivals}]
  if {$command eq "set_input_delay"} {
    set which [expr {$side eq "max" ? 2 : 1}]
    set sign 1
  } else {
    set which [expr {$side eq "max" ? 1 : 2}]
    set sign -1
  }
  if {![dict exists $arrivals $clock]} { fail "no reference arrival for $clock" }
  set arrival [lindex [dict get $arrivals $clock] $which]
  if {$command eq "set_output_delay" && $side eq "max"} {
    set object [lindex $words end]
    if {![regexp {^\[get_ports (.*)\]$} $object -> patterns]} { fail "output delay on $object" }
    dict lappend ::output_ports $clock {*}[lindex $patterns 0]
    dict set ::output_shift $clock $arrival
  }
  set value [expr {[lindex $words $value_at] + $sign * $arrival}]
  return [list $command {*}[lreplace $words $value_at $value_at [format %.2f $value]]]
}

# The grade is written out in place. The sign-off command's SDC procedures
# are not read, since at_mean_arrival above stands for them.
rename source tcl_source
proc source {file} {
  if {$file eq "/opt/signoff/sdc.tcl"} return
  if {![file exists $file]} { fail "cannot source $file" }
  dict lappend ::records [list [file normalize [dict get [info frame -1] file]] [dict get [info frame -1] line]] [list include [file normalize $file]]
  uplevel #0 [list tcl_source $file]
}

proc unknown {args} { fail "no stand-in for [lindex $args 0]" }

if {[catch {uplevel #0 [list tcl_source $source_sdc]} error]} { fail "$source_sdc: $error" }

proc number {word} {
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format %.6g $word]
  }
  return $word
}

proc command_text {words} {
  set text {}
  foreach word $words {
    if {[string match {\[*\]} $word]} {
      lappend text $word
    } else {
      lappend text [list [number $word]]
    }
  }
  join $text
}

# model variant: the clock ports keep no driver, so the model's clock arcs
# start at an ideal edge
proc model_text {words} {
  if {$::variant eq "model" && [lindex $words 0] eq "set_driving_cell" && [lindex $words end] eq {[all_inputs]}} {
    lset words end {[all_inputs -no_clocks]}
  }
  return $words
}

# Under -ignore_clock_latency the timer leaves the reference arrival out of
# an output delay, but a number keeps it. Such a bound gets a twin to each
# clock's output ports that it can reach, shortened by that arrival.
proc exception_text {words} {
  set text [list [command_text [model_text $words]]]
  if {[lindex $words 0] ne "set_max_delay" || "-ignore_clock_latency" ni $words} { return $text }
  set at [lsearch -exact $words -to]
  if {$at < 0} {
    set clocks [dict keys $::output_ports]
  } elseif {[regexp {^\[get_clocks (\S+)\]$} [lindex $words $at+1] -> clock]} {
    set clocks [list $clock]
    set words [lreplace $words $at $at+1]
  } else {
    return $text
  }
  set value_at [lsearch -regexp $words {^[0-9.]+$}]
  foreach clock $clocks {
    if {![dict exists $::output_ports $clock]} continue
    set ports [lsort -unique [dict get $::output_ports $clock]]
    set shift [dict get $::output_shift $clock]
    set twin [lreplace $words $value_at $value_at [format %.2f [expr {[lindex $words $value_at] - $shift}]]]
    lappend twin -to "\[get_ports \{[join $ports]\}\]"
    lappend text "# the same bound to the $clock output ports, less the [format %.2f $shift] ps that their output delays now hold"
    lappend text [command_text $twin]
  }
  return $text
}

proc walk {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set text {}
  set number 0
  foreach line $lines {
    incr number
    set trimmed [string trim $line]
    if {[string index $trimmed 0] eq "#"} {
      lappend text $trimmed
      continue
    }
    if {$trimmed eq ""} {
      if {[llength $text] && [lindex $text end] ne ""} { lappend text "" }
      continue
    }
    set key [list $file $number]
    if {![dict exists $::records $key]} continue
    foreach item [dict get $::records $key] {
      lassign $item kind value
      if {$kind eq "include"} {
        lappend text {*}[walk $value]
      } else {
        lappend text {*}[exception_text $value]
      }
    }
  }
  return $text
}

set text [walk [file normalize $source_sdc]]
set head [list \
  "# $source_sdc for the routed block, written by make views." \
  "# Port delays count from the clock ports. Each budget is moved by the clock's" \
  "# arrival at the reference register, taken at $max_corner for -max and at $min_corner for -min." ]
dict for {clock entry} $max_arrivals {
  lappend head [format "# %s at %s: %s, early %.2f, late %.2f" $clock $max_corner {*}$entry]
}
dict for {clock entry} $min_arrivals {
  lappend head [format "# %s at %s: %s, early %.2f, late %.2f" $clock $min_corner {*}$entry]
}
lappend head ""

# The hand-off file is bound to the cell's name. The model's file is read
# with the layout, whose top keeps the RTL's name, so it names no design.
if {$variant ne "model"} {
  if {![info exists ::env(HANDOFF_CELL)]} { fail "HANDOFF_CELL is not set" }
  lappend head "current_design $::env(HANDOFF_CELL)" ""
}
if {[lindex $text end] ne ""} { lappend text "" }
lappend text "# clocks through the built tree" "set_propagated_clock \[all_clocks\]"

set channel [open $out_file w]
puts $channel [join [concat $head $text] \n]
close $channel
