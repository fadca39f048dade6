source flow/kit.tcl
source flow/settings.tcl

read_db $build/floorplan/l2dl.odb
set block [ord::get_db_block]
read_sdc constraints/l2dl_func.sdc
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# first placement for the scan order
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl

# the tree and the lockup latch are wired by hand
set_dont_touch [get_cells {scan_lockup scan_enable_buffer_*}]
set_dont_touch [get_nets {scan_lockup_q scan_enable_*}]

global_placement -timing_driven -incremental -density 0.65 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

file mkdir $build/place
write_db $build/place/l2dl.odb

source flow/checks.tcl

write_def $build/place/l2dl.def
write_verilog $build/place/l2dl.v

report_design_area
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/place/timing.txt
report_worst_slack -max -digits 1
