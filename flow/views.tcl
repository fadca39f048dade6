source flow/kit.tcl

read_db $build/final/l2dl.odb
file mkdir $build/views

write_abstract_lef -bloat_occupied_layers $build/views/l2dl.lef

# slow corner alone, with the grade's aging in its late derate
set ::clock_tree_built 1
read_sdc $build/views/l2dl_func_model.sdc
read_spef $build/final/l2dl.spef
write_timing_model -library_name l2dl_ss -cell_name l2dl $build/views/l2dl_SS.lib
