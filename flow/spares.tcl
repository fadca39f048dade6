# Spare cells for metal-only fixes, in islands that are placed and fixed
# before the first global placement, so that the function's cells spread
# around them and the spare flops are stitched into the chains and the
# scan_en tree with the rest.

proc spare_um {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The spare flops are no dont_touch, since the tree builder and the scan
# stitching must connect them; each stage holds them by name while it
# repairs and frees them again before it saves.
proc keep_spare_flops {state} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} { $inst setDoNotTouch $state }
  }
}

# cells of an island in rows of about equal width
proc island_rows {recipe row_count} {
  set widths [lrepeat $row_count 0]
  set members [lrepeat $row_count {}]
  foreach {suffix master_name} $recipe {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set row 0
    for {set index 1} {$index < $row_count} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $row]} { set row $index }
    }
    lset members $row [concat [lindex $members $row] [list $suffix $master]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
  list $members $widths
}

proc insert_spares {} {
  global spare_strip_island spare_column_island spare_pitch spare_strip_rows spare_island_rows
  global spare_column_depth spare_clock_keepout spare_hclk_islands port_buffer_reach
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # obstacles: blockages (the macro halos) and fixed cells (taps), by row
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # keep-outs: the port-buffer band along every edge with pins, the clock roots
  set die [$block getDieArea]
  set band [expr {[spare_um $port_buffer_reach] + $row_height * 4}]
  set keep_out {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { dict set keep_out west [list [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]] }
    if {[$box xMax] >= [$die xMax]} { dict set keep_out east [list [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]] }
    if {[$box yMin] <= [$die yMin]} { dict set keep_out south [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]] }
    if {[$box yMax] >= [$die yMax]} { dict set keep_out north [list [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]] }
    if {[$bterm getName] in $clock_ports} {
      set reach [spare_um $spare_clock_keepout]
      dict set keep_out [$bterm getName] [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set keep_out [dict values $keep_out]

  # free x range inside the side bands
  set x_low [$core xMin]
  set x_high [$core xMax]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$y0 == [$core yMin] && $y1 == [$core yMax]} {
      if {$x0 == [$core xMin]} { set x_low [expr {max($x_low, $x1)}] }
      if {$x1 == [$core xMax]} { set x_high [expr {min($x_high, $x0)}] }
    }
  }

  # strip under the macro row, and the free columns between the macros above it
  set strip_top [$core yMax]
  foreach box $blocked { set strip_top [expr {min($strip_top, [lindex $box 1])}] }
  set spans {}
  foreach box $blocked {
    if {[lindex $box 3] > $strip_top} { lappend spans [list [lindex $box 0] [lindex $box 2] [lindex $box 1]] }
  }
  set columns {}
  set x $x_low
  set bottom [$core yMax]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1 y0
    if {$x0 > $x} { lappend columns [list $x [expr {min($x0, $x_high)}] [expr {min($bottom, $y0)}]] }
    if {$x1 > $x} { set bottom $y0 }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $x_high} { lappend columns [list $x $x_high $bottom] }

  # Island sites: staggered rows along the strip, a little above its
  # quarters, since the registers of the columns reach down to it, and one
  # island high in each column.
  set sites {}
  set strip_height [expr {$strip_top - [$core yMin]}]
  set count [expr {max(1, round(double($x_high - $x_low) / [spare_um $spare_pitch]))}]
  set step [expr {double($x_high - $x_low) / $count}]
  for {set row 0} {$row < $spare_strip_rows} {incr row} {
    set y [expr {round([$core yMin] + ($row + 0.6) * $strip_height / $spare_strip_rows)}]
    for {set index 0} {$index < $count} {incr index} {
      lappend sites [list strip [expr {round($x_low + ($index + 0.25 + 0.5 * ($row % 2)) * $step)}] $y]
    }
  }
  set sites [lsort -integer -index 1 $sites]
  # A column taller than the reach takes a second island halfway down.
  foreach column $columns {
    lassign $column x0 x1 bottom
    if {$x1 - $x0 < 8 * $site_width} continue
    set y [expr {[$core yMax] - [spare_um $spare_column_depth]}]
    lappend sites [list column [expr {($x0 + $x1) / 2}] $y]
    if {[$core yMax] - $bottom > 2.2 * [spare_um $spare_column_depth]} {
      lappend sites [list column [expr {($x0 + $x1) / 2}] [expr {($bottom + $y) / 2}]]
    }
  }


  set taken {}
  set islands {}
  set strip_index 0
  set column_index 0
  foreach site $sites {
    lassign $site kind centre_x centre_y
    if {$kind eq "strip"} {
      set prefix [format spare_s%02d $strip_index]
      incr strip_index
      lassign [island_rows $spare_strip_island $spare_island_rows] members widths
    } else {
      set prefix [format spare_c%02d $column_index]
      incr column_index
      lassign [island_rows $spare_column_island $spare_island_rows] members widths
    }
    set width [tcl::mathfunc::max {*}$widths]
    set height [expr {$spare_island_rows * $row_height}]

    # the nearest free place: whole cells in rows, clear of obstacles and keep-outs
    set found ""
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64 96 -96 128 -128 192 -192} {
      foreach lift {0 -1 1 -2 2 -4 4 -8 8} {
        set x [expr {(($centre_x - $width / 2) / $site_width + $shift) * $site_width}]
        set base [expr {[$core yMin] + (($centre_y - $height / 2 - [$core yMin]) / $row_height + $lift) * $row_height}]
        set island_box [list $x $base [expr {$x + $width}] [expr {$base + $height}]]
        set clear [expr {$x >= $x_low && $x + $width <= $x_high && $base >= [$core yMin] && $base + $height <= [$core yMax]}]
        foreach box [concat $keep_out $blocked $taken] {
          if {!$clear} break
          if {[boxes_overlap $island_box $box]} { set clear 0 }
        }
        if {!$clear} continue
        set cells {}
        for {set row 0} {$row < $spare_island_rows && $clear} {incr row} {
          set y [expr {$base + $row * $row_height}]
          if {![dict exists $rows $y]} { set clear 0; break }
          set left [expr {$x + ($width - [lindex $widths $row]) / $site_width / 2 * $site_width}]
          foreach {suffix master} [lindex $members $row] {
            set cell_box [list $left $y [expr {$left + [$master getWidth]}] [expr {$y + $row_height}]]
            set orient ""
            foreach entry [dict get $rows $y] {
              lassign $entry row_x0 row_x1 row_orient
              if {$left >= $row_x0 && $left + [$master getWidth] <= $row_x1} { set orient $row_orient }
            }
            if {$orient eq ""} { set clear 0; break }
            if {[dict exists $fixed $y]} {
              foreach box [dict get $fixed $y] {
                if {[boxes_overlap $cell_box $box]} { set clear 0; break }
              }
            }
            if {!$clear} break
            lappend cells $suffix $master $left $y $orient
            set left [expr {$left + [$master getWidth]}]
          }
        }
        if {$clear} {
          set found $cells
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { error "spares: no room for $prefix near [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]" }
    lappend taken [list [expr {$x - $site_width}] $base [expr {$x + $width + $site_width}] [expr {$base + $height}]]
    lappend islands $prefix $kind $found [list [expr {$x + $width / 2}] [expr {$base + $height / 2}]]
  }

  # The islands nearest the control region, where the bridge sits, clock
  # their flops from hclk.
  set control [$block findRegion control]
  if {$control eq "NULL"} { error "spares: no control region" }
  set box [lindex [$control getBoundaries] 0]
  set control_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set control_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach {prefix kind cells centre} $islands {
    if {$kind ne "strip"} continue
    lassign $centre x y
    lappend ranked [list $prefix [expr {abs($x - $control_x) + abs($y - $control_y)}]]
  }
  set hclk_islands [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$spare_hclk_islands - 1}]] { lindex $entry 0 }]

  # cells, tie-offs and clocks
  set scan_enable [$block findNet scan_en]
  set core_clock [[$block findBTerm core_clk] getNet]
  set fabric_clock [[$block findBTerm hclk] getNet]
  set kept {}
  foreach {prefix kind cells centre} $islands {
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    lappend kept $low $high
    foreach {suffix master x y orient} $cells {
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach pin [$inst getITerms] {
        set term [$pin getMTerm]
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set output [expr {[$term getIoType] eq "OUTPUT"}]
        switch -glob -- $suffix {
          tielo { if {$output} { $pin connect $low } }
          tiehi { if {$output} { $pin connect $high } }
          flop {
            switch -- $name {
              D { $pin connect $low }
              SE { $pin connect $scan_enable }
              CLK { $pin connect [expr {$prefix in $hclk_islands ? $fabric_clock : $core_clock}] }
            }
          }
          nand* - oai { if {!$output} { $pin connect $high } }
          default { if {!$output} { $pin connect $low } }
        }
      }
      if {$suffix ne "flop"} { lappend kept $inst }
    }
  }
  global_connect
  foreach object $kept { $object setDoNotTouch 1 }

  set total 0
  foreach {prefix kind cells centre} $islands { incr total [expr {[llength $cells] / 5}] }
  puts "spares: [expr {[llength $islands] / 4}] islands ($strip_index on the strip, $column_index in columns), $total cells, hclk flops in [join $hclk_islands { }]"
}
