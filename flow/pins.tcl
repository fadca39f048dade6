proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# the south band under the macros takes the side pins
set macro_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set side_top [expr {floor($macro_bottom - 2.0)}]

# stream on the west edge
set_io_pin_constraint -region left:2-$side_top \
  -pin_names [port_names {s_axis_*}]

# axi master on the east edge
set_io_pin_constraint -region right:2-$side_top \
  -pin_names [port_names {m_axi_*}]

# ahb-lite, interrupt and resets in the middle of the south edge
set middle [expr {$width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}] \
  -pin_names [port_names {ahb_* irq core_rst_n hresetn}]

# scan either side of the middle group
set_io_pin_constraint -region bottom:[expr {$middle - 45}]-[expr {$middle - 22}] \
  -pin_names [port_names {scan_in[*] scan_en}]
set_io_pin_constraint -region bottom:[expr {$middle + 22}]-[expr {$middle + 45}] \
  -pin_names [port_names {scan_out[*] scan_mode}]

# clocks on M7 at the middle, so the net to the tree root stays on M6 and M7
set clock_x [expr {round(($middle - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name core_clk -layer M7 -location [list [expr {$clock_x - 0.64}] 0.25] -pin_size {0.032 0.5}
place_pin -pin_name hclk -layer M7 -location [list [expr {$clock_x + 0.64}] 0.25] -pin_size {0.032 0.5}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -min_distance 2 -min_distance_in_tracks
