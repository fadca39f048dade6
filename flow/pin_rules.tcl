# The derivative's pins by the edge rules of releases 1.0 and 1.1: the stream
# west and the AXI master east in the band under the macros, AHB-Lite, irq and
# both resets within 20 um of the middle of the south edge, scan either side
# of that group, none on the north edge. The clocks are placed before this.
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
set_io_pin_constraint -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}] \
  -pin_names [port_names {ahb_* irq core_rst_n hresetn}]

# scan either side of the middle group
set_io_pin_constraint -region bottom:[expr {$middle - 45}]-[expr {$middle - 22}] \
  -pin_names [port_names {scan_in[*] scan_en}]
set_io_pin_constraint -region bottom:[expr {$middle + 22}]-[expr {$middle + 45}] \
  -pin_names [port_names {scan_out[*] scan_mode}]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -min_distance 2 -min_distance_in_tracks

