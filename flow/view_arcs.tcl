set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_ARCS)

set inputs {s_axis_tdata core_clk ahb_hwdata hclk}
set outputs {m_axi_wdata core_clk ahb_hrdata hclk}

if {$side eq "block"} {
  source flow/view_corner.tcl

  # the model's constraints, as write_timing_model read them
  set ::clock_tree_built 1
  read_spef $build/final/l2dl.spef
  read_sdc $build/views/l2dl_func_model.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $build/final/l2dl.spef
} else {
  # The model alone in a shell, with clocks, drivers and loads as the block
  # had them. The model's setup and hold hold the grade's derates, but its
  # delay arcs are written without them, so the shell derates the model's
  # cell as a top derates every cell.
  set_thread_count $::env(FLOW_THREADS)
  read_liberty [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib*]
  read_liberty $build/views/l2dl_$corner.lib
  set declarations [exec grep -E {^\s*(input|output)\s} $build/final/l2dl.v]
  set ports [regsub -all {\[[0-9]+:[0-9]+\]} [regsub -all {\s*(input|output)\s+} $declarations { }] {}]
  set ports [lmap word [split [string map {; { } , { }} $ports]] { if {$word eq ""} continue; set word }]
  set channel [open $build/views/arcs_shell.v w]
  puts $channel "module l2dl_shell ([join $ports {, }]);"
  puts $channel $declarations
  puts $channel "  l2dl block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $build/views/arcs_shell.v
  link_design l2dl_shell
  create_clock -name core_clk -period 1176 [get_ports core_clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_load 5 [all_outputs]
  set_timing_derate -late -cell_delay 1.08
  set_timing_derate -early -cell_delay 0.95
}

# ports counted from their clock port at zero delay, as a model gives its arcs
foreach {bus clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $bus*]
}
foreach {bus clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $bus*]
}

# the numbers of the worst path's report
proc path_numbers {args} {
  with_output_to_variable report [list report_checks {*}$args -format full -digits 3 -group_path_count 1]
  set numbers {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
      dict lappend numbers clock $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> delay time kind]} {
      # The report adds a hold time to the required time and takes a setup
      # time off it. Either can be negative (SDFHx1 at SS holds -7.6 ps for a
      # sharp rising D against a slow clock edge), so the sign is kept.
      dict set numbers check [expr {$kind eq "hold" ? $delay : -$delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] \S+ \(in\)} $line -> delay time]} {
      dict set numbers port $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && ![dict exists $numbers arrival]} {
      dict set numbers arrival $time
    }
  }
  if {![dict exists $numbers arrival]} { error "no path for $args" }
  return $numbers
}

# Setup and hold count from the port pin, past the driver, against the
# capture clock, which is the last clock network delay of each report.
set lines {}
foreach {bus clock} $inputs {
  set late [path_numbers -from [get_ports $bus*] -path_delay max]
  set early [path_numbers -from [get_ports $bus*] -path_delay min]
  set setup [expr {[dict get $late arrival] - [dict get $late port] + [dict get $late check] - [lindex [dict get $late clock] end]}]
  set hold [expr {[dict get $early check] + [lindex [dict get $early clock] end] - [dict get $early arrival] + [dict get $early port]}]
  lappend lines [format "setup %s %s %.1f" $bus $clock $setup]
  lappend lines [format "hold %s %s %.1f" $bus $clock $hold]
}
foreach {bus clock} $outputs {
  set late [path_numbers -to [get_ports $bus*] -path_delay max]
  set early [path_numbers -to [get_ports $bus*] -path_delay min]
  lappend lines [format "clock_to_output_max %s %s %.1f" $bus $clock [dict get $late arrival]]
  lappend lines [format "clock_to_output_min %s %s %.1f" $bus $clock [dict get $early arrival]]
}

set channel [open $build/views/arcs_${side}_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
