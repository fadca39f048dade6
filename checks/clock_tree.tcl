set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {core_clk hclk}}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80}]
set max_slew [expr {[info exists ::env(CLOCK_MAX_SLEW)] ? $::env(CLOCK_MAX_SLEW) : 60}]
set driver [expr {[info exists ::env(CLOCK_DRIVER)] ? $::env(CLOCK_DRIVER) : "BUFx2_ASAP7_75t_L"}]
set late_cell 1.08
set late_net 1.05

proc fail {message} {
  puts "CLOCK_TREE FAIL: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set" }
  return $::env($name)
}

# layout and slow libraries
foreach lef [required KIT_LEFS] {
  if {[catch {read_lef $lef} error]} { fail "cannot read $lef: $error" }
}
set def [required CLOCK_DEF]
if {[catch {read_def $def} error]} { fail "cannot read $def: $error" }
foreach lib [required KIT_LIBS] {
  if {[catch {read_liberty $lib} error]} { fail "cannot read $lib: $error" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block loaded" }

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {[catch {read_spef $::env(CLOCK_SPEF)} error]} { fail "cannot read $::env(CLOCK_SPEF): $error" }
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  set rc [expr {[info exists ::env(KIT_RC)] ? $::env(KIT_RC) : "$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"}]
  if {[catch {source $rc} error]} { fail "cannot read $rc: $error" }
  if {[catch {estimate_parasitics -placement} error]} { fail "cannot estimate parasitics: $error" }
  set parasitics "estimated from placement, no SPEF given"
}

# clocks and grade derates
foreach port $clock_ports {
  if {[get_ports -quiet $port] eq ""} { fail "no clock port $port" }
  create_clock -name $port -period 1000 [get_ports $port]
}
set_propagated_clock [all_clocks]
if {[get_lib_cells -quiet */$driver] eq ""} { fail "no driver cell $driver" }
set_driving_cell -lib_cell $driver -pin Y [get_ports $clock_ports]
set_timing_derate -late -cell_delay $late_cell
set_timing_derate -late -net_delay $late_net

# sinks: register and macro clock pins
set sinks {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
if {[llength $sinks] == 0} { fail "no register or macro clock pin found" }

puts "corner: slow libraries as given, parasitics $parasitics"
puts "ports: driven by $driver"
puts "derates: late $late_cell on cells and $late_net on nets, on every arrival below, early derate not used"
puts "insertion: latest late arrival of the rising port edge at a sink"
puts "skew: latest minus earliest late arrival over the sinks of one clock"
puts ""

set arrivals {}
set macro_count {}
set unclocked {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $arrival eq "" || ![string is double $arrival]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
    if {[dict exists $macro_pins [get_full_name $pin]]} { dict incr macro_count [get_name $clock] }
  }
}

set failures {}
puts [format "%-10s %7s %7s %10s %10s %8s  %s" clock sinks macros "earliest" "latest" skew "latest sink"]
foreach port $clock_ports {
  if {![dict exists $arrivals $port]} {
    lappend failures "clock $port reaches no sink"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $port]]
  lassign [lindex $sorted 0] earliest
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set macros [expr {[dict exists $macro_count $port] ? [dict get $macro_count $port] : 0}]
  puts [format "%-10s %7d %7d %8.1f ps %8.1f ps %5.1f ps  %s" $port [llength $sorted] $macros $earliest $latest $skew $latest_pin]
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion %.1f ps over %g" $port $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps over %g" $port $skew $max_skew]
  }
}
# transition on every pin of the clock nets, the tree's inner pins and its
# branches to the macro gates included
set slews {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { fail "no timing pin for $name" }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { fail "no transition at $name" }
    lappend slews [list $slew $name]
  }
}
if {$clock_nets == 0 || [llength $slews] == 0} { fail "no clock net in the layout" }
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews { if {[lindex $entry 0] > $max_slew} { incr over } }
lassign [lindex $slews 0] worst_slew worst_pin
puts [format "transition on %d pins of %d clock nets: worst %.1f ps at %s, %d over %g ps" \
  [llength $slews] $clock_nets $worst_slew $worst_pin $over $max_slew]
foreach entry [lrange $slews 0 [expr {min($over, 10) - 1}]] {
  puts [format "  %.1f ps at %s" {*}$entry]
}
if {$over > 0} {
  lappend failures [format "%d clock pins over %g ps of transition, worst %.1f ps at %s" $over $max_slew $worst_slew $worst_pin]
}

if {[llength $unclocked] > 0} {
  foreach pin [lrange $unclocked 0 19] { puts "  no clock arrival at $pin" }
  lappend failures "[llength $unclocked] sinks without a clock arrival"
}

puts ""
if {[llength $failures] > 0} { fail [join $failures ", "] }
puts "CLOCK_TREE PASS: insertion at most $max_insertion ps and skew at most $max_skew ps on every clock, transition at most $max_slew ps on every clock net"
