set middle [expr {$width / 2.0}]

# clocks on M7 at the middle, so the net to the tree root stays on M6 and M7
set clock_x [expr {round(($middle - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name core_clk -layer M7 -location [list [expr {$clock_x - 0.64}] 0.25] -pin_size {0.032 0.5}
place_pin -pin_name hclk -layer M7 -location [list [expr {$clock_x + 0.64}] 0.25] -pin_size {0.032 0.5}

# Every other pin comes from the level's table: l2dl's pins stay where
# release 1.1 had them, l2dl_dual's where its release 1.3 layout had them.
# Both were placed with place_pins by these rules, which the tables keep: the
# stream on the west edge and the AXI master on the east edge, both in the
# band under the macros; AHB-Lite, irq and both resets within 20 um of the
# middle of the south edge; scan_in and scan_en west and scan_out and
# scan_mode east of that group; horizontal pins on M4 and M6, vertical ones on
# M5, none on the north edge. place_pins follows the netlist, which changes
# with the RTL.
proc pin_shape {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: no port $name" }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
source $pin_script
