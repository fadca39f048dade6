# laypnr's own commands and options behind the layout stages' hooks

# estimates foretell the extraction by the kit's rules
proc foretell_extraction {rules} {
  set_extraction_rules_file $rules
}

# the tree builder takes the skew and slew aims itself, and no inverters keep
# the macro buffers' sense
proc build_clock_tree {skew slew sinks span} {
  clock_tree_synthesis -max_skew $skew -max_slew $slew -no_inverters \
    -sink_clustering_size $sinks -sink_clustering_max_diameter $span
}

proc balance_clock_tree {skew slew} {
  repair_clock_tree -max_slew $slew -max_skew $skew
}

# layers per net, which both routers keep to
proc keep_net_layers {nets layers} {
  set_net_routing -layers [join $layers -] [get_nets $nets]
}

proc check_routes {} {
  check_wiring
}

# repair on extracted wires, with each round routed and extracted again
proc repair_extracted {setup_margin hold_margin slew_margin top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
    -design_args [list -slew_margin $slew_margin] -route_args [list -top_routing_layer $top_layer]
}

# Hold repair adds cells only at ends that miss the margin. Without
# -hold_missed_only it padded ends that already met it: in the release 1.4
# layouts about half of the 2,658 to 2,944 hold cells of each level.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# setup repair that changes only the cells of failing paths, each change timed,
# rather than sizing every cell of the design for slack and area together
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}
