source flow/kit.tcl
source flow/settings.tcl
source flow/scenes.tcl
source flow/spares.tcl

read_db $build/cts/l2dl.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
keep_spare_flops 1
load_modes {func shift}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foretell_extraction $kit/rcx_patterns.rules
file mkdir $build/route

# trunk on the grade's layers, leaves below it
set_routing_layers -signal [join $signal_layers -] -clock [join $grade_clock_layers -]
set leaf_nets {}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && ([$master isBlock] || [string match SDFH* [$master getName]] || [string match DLL* [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    lappend leaf_nets [$net getName]
  } else {
    lappend trunk_nets [$net getName]
  }
}
keep_net_layers $leaf_nets $leaf_layers
keep_net_layers $trunk_nets $grade_clock_layers
puts "route: [llength $trunk_nets] clock nets on [join $grade_clock_layers -], [llength $leaf_nets] leaf nets on [join $leaf_layers -]"

# global route
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
report_scenes $build/route/global.txt

free_scan_enable {func shift}
repair_design -case_ports -slew_margin $slew_margin
load_modes {func shift}
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
report_scenes $build/route/repaired.txt

# detailed route
detailed_route -top_routing_layer [lindex $signal_layers 1] -output_drc $build/route/drc.rpt
check_antennas
check_routes

keep_spare_flops 0
write_db $build/route/l2dl.odb
write_def $build/route/l2dl.def

extract_parasitics -for_timing
report_scenes $build/route/slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/route/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/route/hold.txt
report_check_types -max_slew -max_capacitance -violators > $build/route/limits.txt
report_wire_length -summary
report_design_area
