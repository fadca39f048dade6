# floorplan
set utilization 0.52
set aspect 4.0
set die_height 82.08
set margin 1.08
set pair_channel 8.64
set pair_gap 2.16
set halo 1.08
set tap_distance 25
set pin_script flow/pin_placement.tcl

# Port buffers within 5 um of their pins, so that the hand-off model's lumped
# pin load stands for the port net. In run r41 the grade's stream inputs had
# their buffers up to 48 um inside, and their model arcs read up to 0.53 ps
# optimistic against the block's own.
set port_buffer_reach 5

# spare cells: islands of LVT cells whose drives take about 20 um of wire
# within the data transition limit, two hold-delay cells each for a fix's own
# hold repair, and a scan flop on an ungated leaf. About 14.5 um between the
# islands of each strip row gives 22 a row at l2dl, and the column islands
# stand below the macros' top so that they reach the registers there.
set spare_strip_island {
  inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L inv3 INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
  aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L xor XOR2x1_ASAP7_75t_L buf BUFx4_ASAP7_75t_L
  delay0 HB2xp67_ASAP7_75t_L delay1 HB4xp67_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
}
set spare_column_island {
  inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L delay0 HB4xp67_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
}
set spare_island_rows 4
set spare_strip_rows 2
set spare_pitch 14.5
set spare_column_depth 16
set spare_clock_keepout 10
# height of each clock's root buffer over its port, inside that keep-out
set clock_root_rise 3
set spare_hclk_islands 2
set spare_reach 20

# placement density: 0.65 left 6,871 slew buffers at placement in run r28, 0.75
# left 6,529 with the routing estimate's worst 1% at 1.12 of capacity (1.04)
set place_density 0.75

# scan
set chain_count 16
# how much later, at SS, the next leaf of a chain may be clocked, ps
set scan_leaf_slack 5

# routing
set signal_layers {M2 M7}
set pin_layers {M4 M5 M6 M7}
set leaf_layers {M2 M5}

# clock tree
set clock_slew 45
set clock_skew 40
set leaf_sinks 30
set leaf_span 20
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_gate ICGx8DC_ASAP7_75t_L
set macro_clock_level 1
# slew aim at SS on placement estimates for the tree's inner pins and the
# macro gates, under the grade's 60 ps on clock nets: routed pins came within
# 5 ps of their estimate at the tree stage in run r47
set clock_inner_slew 50
# gates within this many um of each other share one clock buffer
set macro_tap_span 40

# repair
# output transition, ps at SS, above which a cell takes the next drive at placement
set driver_slew 100
set setup_margin 20
set slew_margin 10

# Hold repair adds cells only where an end misses its margin. With sign-off's
# parasitics, hold at FF reads worse than with the layout's own extraction at
# every end class (run r45, at most 8.4 ps at macro inputs, 4.4 at D pins,
# 4.3 at SI and 3.2 at ports over the three levels), and sign-off's timer
# reads the macro gates' stage 0.6 ps slower, so the margin is 10 ps.
set hold_margin 10

# sign-off margins
set eco_setup_margin 10
set eco_hold_margin 10

# delay cells for hold where one buffer is not enough: early delay at FF and
# late delay at SS with the grade's derates, ps, at a small load
set hold_delay_cells {
  HB4xp67_ASAP7_75t_L 27 60
  HB3xp67_ASAP7_75t_L 20 46
  HB2xp67_ASAP7_75t_L 14 33
}

# a derivative level's own values over these
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
  source $::env(FLOW_LEVEL_SETTINGS)
}
