source flow/kit.tcl
source flow/settings.tcl

read_db $build/floorplan/l2dl.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_sdc constraints/l2dl_func.sdc
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# unit regions under the macro row
proc span {block expression} {
  set x_min ""
  set x_max ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $expression [$inst getName]]} continue
    set box [$inst getBBox]
    set x_min [expr {$x_min eq "" ? [$box xMin] : min($x_min, [$box xMin])}]
    set x_max [expr {$x_max eq "" ? [$box xMax] : max($x_max, [$box xMax])}]
  }
  list $x_min $x_max
}

proc unit_region {block name x_min x_max side patterns} {
  set dbu [$block getDefUnits]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }

  # as deep as the members need at the region density, against the macros or the south edge
  set core [$block getCoreArea]
  set x_min [expr {max($x_min, [$core xMin])}]
  set x_max [expr {min($x_max, [$core xMax])}]
  set y_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set y_top [expr {min($y_top, [[$inst getBBox] yMin])}] }
  }
  set depth [expr {min($y_top - [$core yMin], round($area / $::region_density / ($x_max - $x_min)))}]
  set row [expr {round(0.27 * $dbu)}]
  set depth [expr {($depth / $row + 1) * $row}]
  if {$side eq "north"} {
    set box [list $x_min [expr {$y_top - $depth}] $x_max $y_top]
  } else {
    set box [list $x_min [$core yMin] $x_max [expr {[$core yMin] + $depth}]]
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts "region $name: [llength $members] cells, [lmap value $box { expr {$value / double($dbu)} }]"
}

# A region holds only its unit's registers, which are the only cells that keep
# a unit's name, and the unnamed logic follows them.
set reach [expr {round(4.32 * $dbu)}]
set region_density 0.5
lassign [span $block {^u_tb_buffer\.g_pair\\?\[[12]\\?\]}] x_min x_max
unit_region $block walker [expr {$x_min - $reach}] [expr {$x_max + $reach}] north {u_hdr_walker.*}
lassign [span $block {^u_tb_buffer\.g_pair\\?\[3\\?\]}] x_min x_max
unit_region $block control [expr {$x_min - $reach}] [expr {$x_max + $reach}] south \
  {u_regs.* u_ahb_bridge.* u_core_reset_sync.* u_hclk_reset_sync.*}
lassign [span $block {^u_desc_ram\.}] x_min x_max
unit_region $block cipher [expr {$x_min - 4 * $reach}] [expr {$x_max + 2 * $reach}] north \
  {u_cipher_ctl.* g_aes* u_snow3g.* u_xor_align.*}
lassign [span $block {^u_egress\.}] x_min x_max
unit_region $block east [expr {$x_min - 2 * $reach}] [[$block getCoreArea] xMax] north {u_desc_writer.* u_egress.*}

# spare islands, fixed before the cells spread around them
source flow/spares.tcl
insert_spares

# first placement for the scan order
# Timing-driven placement keeps the buffers of its own repair passes unless
# told not to, and r07 kept about 21,000 of them with 106 ps of setup slack
# left at sign-off. Repair after the tree adds only what timing needs.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl
keep_spare_flops 1

# the tree and the lockup latch are wired by hand
set_dont_touch [get_cells {scan_lockup scan_enable_buffer_*}]
set_dont_touch [get_nets {scan_lockup_q scan_enable_*}]

# The regions would keep the rest of the logic out of their area and crowd the
# routes around them, so they are lifted once the units have their places.
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# a buffer at every port
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1

# Where a level asks for it, each port buffer is pulled back to its pin, so
# that the port net stays short and a model's lumped pin capacitance stands
# for it. Legalization then packs them along the edge.
if {[info exists port_buffer_reach]} {
  set reach [expr {round($port_buffer_reach * $dbu)}]
  set core [$block getCoreArea]
  set pulled 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {abs([$box xMin] + $width / 2 - $pin_x) + abs([$box yMin] + $height / 2 - $pin_y) <= $reach} continue
      set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
      set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
      $inst setLocation $x $y
      incr pulled
    }
  }
  puts "port buffers pulled to their pins: $pulled"
}
estimate_parasitics -placement
source flow/size_drivers.tcl
size_drivers $block $driver_slew
repair_design
detailed_placement
check_placement -verbose

file mkdir $build/place
keep_spare_flops 0
write_db $build/place/l2dl.odb

source flow/checks.tcl

write_def $build/place/l2dl.def
write_verilog $build/place/l2dl.v

report_design_area
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/place/timing.txt
report_worst_slack -max -digits 1
