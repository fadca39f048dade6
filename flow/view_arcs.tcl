set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_ARCS)
set cell $::env(HANDOFF_CELL)
set models [expr {[info exists ::env(VIEW_MODELS)] ? $::env(VIEW_MODELS) : "$build/views"}]
set report [expr {[info exists ::env(VIEW_ARCS_REPORT)] ? $::env(VIEW_ARCS_REPORT) : "$build/views/arcs_${side}_$corner.txt"}]
set model_sdc $build/views/l2dl_func_model.sdc

if {$side eq "block"} {
  source flow/view_corner.tcl

  # the model's constraints, as write_timing_model read them
  set ::clock_tree_built 1
  read_spef $build/final/l2dl.spef
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $build/final/l2dl.spef

  # The model's arcs leave the clock uncertainty to the top.
  set_clock_uncertainty 0 [all_clocks]
} elseif {$side eq "model"} {
  # The model alone in a shell, with clocks, drivers and loads as the block
  # had them. The model's setup and hold hold the grade's derates, but its
  # delay arcs are written without them, so the shell derates the model's
  # cell as a top derates every cell.
  set_thread_count $::env(FLOW_THREADS)
  read_liberty [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib*]
  read_liberty $models/${cell}_$corner.lib
  set declarations [exec grep -E {^\s*(input|output)\s} $build/final/l2dl.v]
  set ports [regsub -all {\[[0-9]+:[0-9]+\]} [regsub -all {\s*(input|output)\s+} $declarations { }] {}]
  set ports [lmap word [split [string map {; { } , { }} $ports]] { if {$word eq ""} continue; set word }]
  set shell [file rootname $report]_shell.v
  file mkdir [file dirname $shell]
  set channel [open $shell w]
  puts $channel "module ${cell}_shell ([join $ports {, }]);"
  puts $channel $declarations
  puts $channel "  $cell block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $shell
  link_design ${cell}_shell
  create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports core_clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_load 5 [all_outputs]
  set_timing_derate -late -cell_delay 1.08
  set_timing_derate -early -cell_delay 0.95
} else {
  error "VIEW_ARCS is block or model, not $side"
}

# every port with a port delay, and its clock, as the model's constraints give them
set port_clocks {}
set channel [open $model_sdc]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay\M} $line]} continue
  if {![regexp {^set_(input|output)_delay -clock (\S+) -(?:max|min) \S+ \[get_ports (.+)\]$} $line -> direction clock patterns]} {
    error "unread port delay in $model_sdc: $line"
  }
  foreach port [get_ports [lindex $patterns 0]] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name] && [dict get $port_clocks $name] ne [list $direction $clock]} {
      error "$name has port delays against two clocks"
    }
    dict set port_clocks $name [list $direction $clock]
  }
}
close $channel
if {![dict size $port_clocks]} { error "no port delay in $model_sdc" }

# each port counted from its clock port at zero delay, as a model gives its arcs
dict for {name entry} $port_clocks {
  lassign $entry direction clock
  set_${direction}_delay 0 -clock $clock [get_ports $name]
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

# The first point of an input's path is the port pin, past its driver, and
# its required time is what the capture register asks there: the hold arc
# for a min path, the period less the setup arc for a max path. Outputs take
# the arrival at the port from register paths alone.
proc input_arc {name clock delay} {
  set end [worst_end -from [get_ports $name] -to [get_clocks $clock] -path_delay $delay]
  if {$end eq ""} { return none }
  set first [lindex [get_property $end points] 0]
  if {[get_full_name [get_property $first pin]] ne $name} { error "path from $name starts at [get_full_name [get_property $first pin]]" }
  set required [get_property $first required]
  if {$delay eq "min"} { return [format %.2f $required] }
  return [format %.2f [expr {[get_property [get_clocks $clock] period] - $required}]]
}

proc output_arc {name clock delay} {
  set end [worst_end -from [get_clocks $clock] -to [get_ports $name] -path_delay $delay]
  if {$end eq ""} { return none }
  set start [get_full_name [get_property $end startpoint]]
  if {![string match */* $start]} { error "path to $name starts at port $start" }
  return [format %.2f [get_property $end arrival]]
}

set lines {}
foreach name [lsort -dictionary [dict keys $port_clocks]] {
  lassign [dict get $port_clocks $name] direction clock
  if {$direction eq "input"} {
    lappend lines "setup $name $clock [input_arc $name $clock max]"
    lappend lines "hold $name $clock [input_arc $name $clock min]"
  } else {
    lappend lines "clock_to_output_max $name $clock [output_arc $name $clock max]"
    lappend lines "clock_to_output_min $name $clock [output_arc $name $clock min]"
  }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "[llength $lines] arcs written to $report"
