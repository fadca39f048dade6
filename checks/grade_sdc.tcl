set late_cell 1.08
set late_net 1.05
set early 0.95
set macro_margin 0.10
set clock_transition 60
set data_transition 120
set macro_pattern {^(fakeram|fakeregfile)}

proc fail {message} {
  puts "GRADE_SDC FAIL: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set" }
  return $::env($name)
}

proc near {a b} {
  return [expr {[string is double -strict $a] && abs($a - $b) < 1e-6}]
}

# Each SDC call is recorded before it runs, because the timer cannot report derates back.
rename set_timing_derate timer_set_timing_derate
proc set_timing_derate {args} {
  lappend ::derate_calls $args
  uplevel 1 [list timer_set_timing_derate {*}$args]
}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  lappend ::transition_calls $args
  uplevel 1 [list timer_set_max_transition {*}$args]
}

# objects of a call, as kind and name
proc call_objects {call} {
  set objects {}
  foreach word $call {
    foreach object $word {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
        switch $kind {
          LibertyCell { lappend objects [list libcell [get_name $object]] }
          Instance { lappend objects [list instance [get_property $object ref_name]] }
          Clock { lappend objects [list clock [get_name $object]] }
          Cell { lappend objects [list design [get_name $object]] }
          default { lappend objects [list $kind [get_name $object]] }
        }
      }
    }
  }
  return $objects
}

proc call_value {call} {
  foreach word $call {
    if {[string is double -strict $word]} { return $word }
  }
  return ""
}

# libraries and netlist
foreach lef [required KIT_LEFS] {
  if {[catch {read_lef $lef} error]} { fail "cannot read $lef: $error" }
}
foreach lib [required KIT_LIBS] {
  if {[catch {read_liberty $lib} error]} { fail "cannot read $lib: $error" }
}
set netlist [required GRADE_NETLIST]
set top [expr {[info exists ::env(GRADE_TOP)] ? $::env(GRADE_TOP) : "l2dl"}]
if {[catch {read_verilog $netlist} error]} { fail "cannot read $netlist: $error" }
if {[catch {link_design $top} error]} { fail "cannot link $top: $error" }

set masters {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[regexp $macro_pattern $master]} { dict set masters $master 1 }
}
set masters [lsort [dict keys $masters]]
puts "macros in $top: [expr {[llength $masters] ? [join $masters {, }] : {none}}]"

set failures {}
foreach mode_sdc [required GRADE_SDCS] {
  set mode [file rootname [file tail $mode_sdc]]
  set ::derate_calls {}
  set ::transition_calls {}
  if {[catch {read_sdc $mode_sdc} error]} {
    puts "$mode: cannot read $mode_sdc: $error"
    lappend failures "$mode unreadable"
    continue
  }

  # derates by kind, edge and scope
  set found {}
  foreach call $::derate_calls {
    set value [call_value $call]
    set edges [expr {"-late" in $call ? {late} : ("-early" in $call ? {early} : {late early})}]
    set kinds {}
    if {"-cell_delay" in $call} { lappend kinds cell }
    if {"-net_delay" in $call} { lappend kinds net }
    if {$kinds eq {}} { set kinds {cell net} }
    set objects [call_objects $call]
    foreach edge $edges {
      foreach kind $kinds {
        if {$objects eq {}} {
          dict set found global.$edge.$kind $value
        }
        foreach object $objects {
          lassign $object type name
          if {$type in {libcell instance}} { dict set found $name.$edge.$kind $value }
        }
      }
    }
  }

  set expected [list global.late.cell $late_cell global.late.net $late_net global.early.cell $early global.early.net $early]
  foreach master $masters {
    lappend expected $master.late.cell [expr {$late_cell + $macro_margin}]
    lappend expected $master.early.cell [expr {$early - $macro_margin}]
  }
  set missing {}
  foreach {key want} $expected {
    set have [expr {[dict exists $found $key] ? [dict get $found $key] : "none"}]
    set ok [near $have $want]
    set shown $have
    if {[string is double -strict $have]} { set shown [format %.3f $have] }
    puts [format "%-10s derate %-30s %-6s want %.3f  %s" $mode $key $shown $want [expr {$ok ? "ok" : "MISSING"}]]
    if {!$ok} { lappend missing "derate $key" }
  }

  # transition limits
  set clock_limit ""
  set data_limit ""
  set all_clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach call $::transition_calls {
    set value [call_value $call]
    set objects [call_objects $call]
    set clocks [lsort [lmap object $objects {if {[lindex $object 0] eq "clock"} {lindex $object 1} else {continue}}]]
    set design [llength [lmap object $objects {if {[lindex $object 0] eq "design"} {lindex $object 1} else {continue}}]]
    if {"-clock_path" in $call && $clocks eq $all_clocks} { set clock_limit $value }
    if {"-data_path" in $call && $clocks eq $all_clocks} { set data_limit $value }
    if {$design && "-clock_path" ni $call && "-data_path" ni $call} { set data_limit $value }
  }
  foreach {name have want} [list "clock nets" $clock_limit $clock_transition "data nets" $data_limit $data_transition] {
    set ok [near $have $want]
    puts [format "%-10s max transition %-22s %-6s want %-5s  %s" $mode $name [expr {$have eq "" ? "none" : $have}] $want [expr {$ok ? "ok" : "MISSING"}]]
    if {!$ok} { lappend missing "max transition on $name" }
  }
  puts [format "%-10s clocks %s" $mode [join $all_clocks ", "]]
  if {[llength $all_clocks] == 0} { lappend missing "clocks" }

  if {[llength $missing] > 0} {
    lappend failures "$mode lacks [join $missing {, }]"
  }
  puts ""
}

if {[llength $failures] > 0} { fail [join $failures "; "] }
puts "GRADE_SDC PASS: [llength [required GRADE_SDCS]] modes carry the grade"
