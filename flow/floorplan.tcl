source flow/kit.tcl
source flow/settings.tcl

read_verilog $build/synth/l2dl.v
link_design l2dl
source $kit/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die at the starting utilization and aspect, core inset by four rows
set needed [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(2.0 * ($aspect + 1) * $margin + sqrt(4.0 * ($aspect + 1) ** 2 * $margin ** 2 - 4.0 * $aspect * (4.0 * $margin ** 2 - $needed))) / (2.0 * $aspect)}]
set height [expr {ceil($height / 2.16) * 2.16}]

# The outline is frozen with the RTL, so a later netlist keeps that die, and
# the outline check reports its starting utilization.
if {[info exists die_height]} {
  puts "floorplan: sized for [format %.2f $height] um high, frozen at $die_height um"
  set height $die_height
}
set width [expr {$aspect * $height}]
puts "floorplan: cells $cell_area um2, macros $macro_area um2, die $width x $height um"

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# macro row along the north edge, in data-flow order
proc macros_of {block master order} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName] $inst
    }
  }
  set names [lsort -dictionary [dict keys $found]]
  if {[llength $order]} {
    set ranked {}
    foreach name $names {
      foreach key $order {
        if {[string first $key $name] >= 0} { lappend ranked [list [lsearch $order $key] $name] }
      }
    }
    set names [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
  }
  lmap name $names { dict get $found $name }
}

set buffer [macros_of $block fakeram_256x64 {}]
set descriptor [macros_of $block fakeregfile_128x64 {.u_mac. .u_rlc. .u_pdcp.}]
set staging [macros_of $block fakeregfile_64x64 {_low. _high.}]

proc group_width {group channel} {
  set dbu [[ord::get_db_block] getDefUnits]
  set total 0.0
  foreach inst $group {
    set total [expr {$total + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  if {[llength $group] == 2} { set total [expr {$total + $channel}] }
  return $total
}

# Buffer pairs run from the west end so that the last one stands over the
# middle of the south edge, where regs, the bridge and the clock roots sit.
set buffer_groups {}
foreach {west east} $buffer { lappend buffer_groups [list $west $east] }
set pair_width [group_width [lindex $buffer_groups 0] $pair_channel]
set middle [expr {$width / 2.0}]
set x [expr {max($margin + 8.64, $middle - 3.5 * $pair_width - 3 * $pair_gap)}]
set placements {}
foreach group $buffer_groups {
  lappend placements $x $group
  set x [expr {$x + $pair_width + $pair_gap}]
}
set buffer_end [expr {$x - $pair_gap}]

# descriptor and staging macros spread evenly over the east half
set east_groups [list [lrange $descriptor 0 1] [lrange $descriptor 2 2] $staging]
set east_width 0.0
foreach group $east_groups {
  set east_width [expr {$east_width + [group_width $group $pair_channel]}]
}
set east_gap [expr {($width - $margin - $buffer_end - $east_width) / ([llength $east_groups] + 1)}]
if {$east_gap < $pair_gap} { error "floorplan: the macro row does not fit in $width um" }
set x [expr {$buffer_end + $east_gap}]
foreach group $east_groups {
  lappend placements $x $group
  set x [expr {$x + [group_width $group $pair_channel] + $east_gap}]
}

# each pair's west macro is mirrored, so both face their pins into the channel
set top [expr {$height - $margin}]
foreach {x group} $placements {
  foreach inst $group {
    set master [$inst getMaster]
    set y [expr {floor(($top - double([$master getHeight]) / $dbu) / 0.048) * 0.048}]
    set x [expr {round($x / 0.432) * 0.432}]
    set orientation [expr {[llength $group] == 2 && $inst eq [lindex $group 0] ? "MY" : "R0"}]
    # The descriptor macros' supply rails start 24 nm from their pins, and the
    # router could not reach those pins on an R0 macro, so all three face east.
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + double([$master getWidth]) / $dbu}]
    if {$orientation eq "MY"} {
      set x [expr {$x + $pair_channel}]
    }
  }
}

# keep-outs around the macros, for pin access and the channels' own cells
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set keep_out [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]]
}

source flow/pins.tcl

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source flow/pdn.tcl
source flow/scan_swap.tcl

file mkdir $build/floorplan
write_db $build/floorplan/l2dl.odb
write_def $build/floorplan/l2dl.def
report_design_area
