source flow/open_layout.tcl
set out $build/congestion
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count [expr {min(4, $::env(FLOW_THREADS))}] }

# The global router skips nets that already have wires, so the detailed
# routes are dropped here, in memory only, and every net is routed again.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Every clock net may use M2 to M7: per-net layer ranges are the layout
# tool's own, so the leaves are not held to M2-M5 as in the route stage.
set_routing_layers -signal M2-M7 -clock M2-M7
utl::redirectFileBegin $out/global_route.log
global_route -verbose -allow_congestion -congestion_report_file $out/overflow.rpt
utl::redirectFileEnd

# usage per gcell, all layers and each layer
gui::dump_heatmap Routing $out/all.csv
set layers {M2 M3 M4 M5 M6 M7}
foreach layer $layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out/$layer.csv
}
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing rebuild

# macro outlines with the channel halo, and the band under the fourth pair
set macros {}
set halo 1.08
set band {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  if {[regexp {^u_tb_buffer\.g_pair\\?\[3\\?\]} [$inst getName]]} {
    lappend band [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
if {[llength $band] != 2} { error "congestion: pair 4 has [llength $band] macros" }
set band_x0 [expr {min([lindex $band 0 0], [lindex $band 1 0])}]
set band_x1 [expr {max([lindex $band 0 2], [lindex $band 1 2])}]
set band_y1 [expr {min([lindex $band 0 1], [lindex $band 1 1])}]

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# gcells in the core and outside the macros and their halos
proc counted {x y} {
  lassign $::core_box x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { return 0 }
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# Usage is given against the tracks that are left after the blockages, so a
# gcell at 100% is full without overflow. The share at 90% or more tells the
# crowded areas apart better than the worst gcell.
set tile 5.4
set lines [list [format "%-5s %-21s %-21s %s" layer "mean, die / band (%)" ">= 90%, die / band (%)" "full gcells, die / band"]]
foreach layer [concat All $layers] {
  set file [expr {$layer eq "All" ? "$out/all.csv" : "$out/$layer.csv"}]
  set channel [open $file]
  gets $channel
  foreach name {sum count hot full band_sum band_count band_hot band_full} { set $name 0 }
  set tiles {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {![counted $x $y]} continue
    set sum [expr {$sum + $value}]
    incr count
    if {$value >= 90} { incr hot }
    if {$value >= 100} { incr full }
    if {$x > $band_x0 && $x < $band_x1 && $y < $band_y1} {
      set band_sum [expr {$band_sum + $value}]
      incr band_count
      if {$value >= 90} { incr band_hot }
      if {$value >= 100} { incr band_full }
    }
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    dict lappend tiles $key $value
  }
  close $channel
  if {$count == 0 || $band_count == 0} { error "congestion: no gcells read from $file" }
  lappend lines [format "%-5s %6.1f / %-12.1f %6.1f / %-12.1f %6d / %d" $layer \
    [expr {$sum / $count}] [expr {$band_sum / $band_count}] \
    [expr {100.0 * $hot / $count}] [expr {100.0 * $band_hot / $band_count}] $full $band_full]
  if {$layer eq "All"} { set all_tiles $tiles }
}

# the most crowded tiles over all layers
set ranked {}
dict for {key values} $all_tiles {
  if {[llength $values] < 40} continue
  lappend ranked [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] {*}$key]
}
lappend lines "most crowded $tile um tiles, all layers (mean %, centre x y um)"
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
  lassign $entry mean column row
  lappend lines [format "  %5.1f at %6.1f %5.1f" $mean [expr {($column + 0.5) * $tile}] [expr {($row + 0.5) * $tile}]]
}
lappend lines [format "band under pair 4: x %.2f to %.2f um, y below %.2f um" $band_x0 $band_x1 $band_y1]
set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# the picture: die, macros and the heat map, without cells or wires
set picture $out/congestion.png
if {[info exists ::env(PICTURE_FILE)]} { set picture $::env(PICTURE_FILE) }
set resolution 0.5
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 150
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { gui::highlight_inst [$inst getName] 0 }
}
foreach inst [$block getInsts] {
  if {![regexp {^u_tb_buffer\.g_pair\\?\[([0-9]+)\\?\]\.u_half1} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu) - 4.32}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -anchor center -color white -size 12 "pair [expr {$index + 1}]"
}

# the legend goes in a margin east of the die
set die [$block getDieArea]
save_image -area [list -2 -2 [expr {[$die xMax] / double($dbu) + 60}] [expr {[$die yMax] / double($dbu) + 2}]] \
  -resolution $resolution $picture
