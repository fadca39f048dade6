source flow/kit.tcl
source flow/settings.tcl
source flow/scenes.tcl

# hold at FF on the final layout, first with the layout's own extraction, as
# the ECO stage repairs it, then with the hand-off parasitics, which sign-off
# extracts alike
set out $::env(CORRELATION_DIR)
read_db $build/final/l2dl.odb
set ::clock_tree_built 1
load_modes {func shift}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foretell_extraction $kit/rcx_patterns.rules

extract_parasitics -for_timing
foreach scene {func_FF shift_FF} {
  report_checks -path_delay min -scene $scene -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 60 -format end -digits 2 > $out/layout_$scene.txt
}

read_spef $build/final/l2dl.spef
foreach scene {func_FF shift_FF} {
  report_checks -path_delay min -scene $scene -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 60 -format end -digits 2 > $out/handoff_$scene.txt
}
