source flow/kit.tcl
source flow/settings.tcl

read_db $build/eco/l2dl.odb
set block [ord::get_db_block]
file mkdir $build/final

# Plain fillers only, since decap cells put in after routing can break
# spacing to the wires. Rows beside SLVT cells take SLVT fillers.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_routes
drt::check_drc -output_file $build/final/drc.rpt

write_db $build/final/l2dl.odb
write_def $build/final/l2dl.def
write_verilog $build/final/l2dl.v

read_sdc constraints/l2dl_func.sdc
source $kit/setRC.tcl
foretell_extraction $kit/rcx_patterns.rules
extract_parasitics
write_spef $build/final/l2dl_layout.spef
report_design_area
