source flow/kit.tcl
source flow/settings.tcl
source flow/scenes.tcl
source flow/spares.tcl

read_db $build/route/l2dl.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
keep_spare_flops 1
load_modes {func shift}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foretell_extraction $kit/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -] -clock [join $grade_clock_layers -]
file mkdir $build/eco

extract_parasitics -for_timing
report_scenes $build/eco/before.txt
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits_before.txt

# sizing and buffers on the extracted wires, each round rerouted and extracted again
free_scan_enable {func shift}
repair_extracted $eco_setup_margin $eco_hold_margin $slew_margin [lindex $signal_layers 1]
load_modes {func shift}
check_placement -verbose
check_routes

keep_spare_flops 0
write_db $build/eco/l2dl.odb
write_def $build/eco/l2dl.def

extract_parasitics -for_timing
report_scenes $build/eco/slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/eco/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/eco/hold.txt
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits.txt
report_design_area
