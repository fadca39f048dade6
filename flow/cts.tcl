source flow/kit.tcl
source flow/settings.tcl
source flow/scenes.tcl
source flow/spares.tcl

read_db $build/place/l2dl.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
load_modes {func shift}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
foretell_extraction $kit/rcx_patterns.rules

# tree above the leaves on the grade's layers
set_routing_layers -signal [join $signal_layers -] -clock [join $grade_clock_layers -]

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, so their clocks leave the net until the register
# tree stands. A macro clock pin behind a clock gate takes the gate with it.
proc macro_clock_gate {pin} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
  return $gate
}

set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
    set gate [macro_clock_gate $pin]
    if {$gate eq ""} {
      lappend macro_clocks $pin [$pin getNet]
      $pin disconnect
    } elseif {![dict exists $macro_gates [$gate getName]]} {
      set clock_pin [$gate findITerm CLK]
      dict set macro_gates [$gate getName] [list $gate $pin [$clock_pin getNet]]
      $clock_pin disconnect
    }
  }
}

build_clock_tree $clock_skew $clock_slew $leaf_sinks $leaf_span

# The tree builder put the core_clk root buffer of l2dl 15.7 um and of the
# grade 21.6 um up from the port in run r54, past the spare island beside it,
# so the island stood between the port and the tree. Each root buffer stands
# over its port instead, inside the spares' clock keep-out.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set box [$bterm getBBox]
    foreach pin [[$bterm getNet] getITerms] {
      set root [$pin getInst]
      if {![string match BUF* [[$root getMaster] getName]]} continue
      set x [expr {([$box xMin] + [$box xMax] - [[$root getMaster] getWidth]) / 2}]
      $root setLocation $x [expr {[$box yMax] + round($clock_root_rise * $dbu)}]
      puts "clock: root [$root getName] over port [$bterm getName]"
    }
  }
}

# port budgets from the tree
set ::clock_tree_built 1
load_modes {func shift}
estimate_parasitics -placement

balance_clock_tree $clock_skew $clock_slew
estimate_parasitics -placement

# the net that a tree buffer's branch hangs from, above every tree buffer
proc branch_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# leaf buffers by branch: tree buffers that drive register clock pins
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      dict lappend leaves [[branch_source $net] getName] [$driver getInst]
      break
    }
  }
}

proc nearest_leaf {leaves source x y} {
  set nearest ""
  foreach buffer [dict get $leaves [$source getName]] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  return $nearest
}

# the tree's net so many levels above a leaf buffer: 0 is the leaf's own input
proc tree_level_net {buffer levels} {
  set net [[$buffer findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The macros hang on the tree only once it is balanced, which would else even
# out the lead that they are given below.
# A macro clock pin without a gate gets a leaf buffer of its own beside it, a
# sibling of the nearest register leaf, so it is clocked with the registers
# around it.
set pins_by_macro {}
foreach {pin source} $macro_clocks {
  dict lappend pins_by_macro [[$pin getInst] getName] $pin $source
}
dict for {macro entries} $pins_by_macro {
  set pins [lmap {pin source} $entries { set pin }]
  set source [lindex $entries 1]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  set nearest [nearest_leaf $leaves $source $x $y]
  set name clock_macro_[regsub -all {[^A-Za-z0-9]+} [string map {.u_macro ""} $macro] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock: $macro beside its pins, sibling of [$nearest getName]"
}

# A macro clock gate stands beside the pin that it drives and hangs from the
# tree $macro_clock_level levels above the nearest register leaf, so that the
# macro is clocked ahead of the registers that launch into it and its inputs
# need less hold delay. It is sized to drive the pin within the clock slew
# limit.
dict for {name entry} $macro_gates {
  lassign $entry gate pin source
  lassign [$pin getAvgXY] found x y
  set nearest [nearest_leaf $leaves $source $x $y]
  set net [tree_level_net $nearest $macro_clock_level]
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
  [$gate findITerm CLK] connect $net
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  puts "clock: gate $name beside [[$pin getInst] getName]/[[$pin getMTerm] getName], on [$net getName]"
}

# Hold repair would shrink these cells to delay the macros' clocks, past the
# slew limit, so they keep their size and hold is mended on the data side.
set_dont_touch [get_cells -quiet clock_macro_*]
foreach name [dict keys $macro_gates] { set_dont_touch [get_cells $name] }
global_connect
detailed_placement
estimate_parasitics -placement

# The gates load the tree's nets that they hang from, with wires out to the
# macros: in run r28 two gate clock pins saw 124.7 ps of transition at SS.
# Where a gate's clock pin misses the tree's slew aim, the gates on that net
# get one clock buffer of their own beside them. Evening out the whole tree
# again instead (run r29) spent its skew aim on the registers and doubled the
# hold buffers between register leaves. That buffer hangs one tree level
# above the gates' net, since it would else take back the level that the
# gates are given (run r45: every macro 12.5 to 14.4 ps after its launching
# registers at FF).
proc parent_net {block net_name} {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
  return [[[$driver getInst] findITerm A] getNet]
}

set tapped {}
dict for {name entry} $macro_gates {
  set clock_pin [[lindex $entry 0] findITerm CLK]
  dict lappend tapped [[$clock_pin getNet] getName] $clock_pin
}
set tap_index 0
set taps {}
# Gates on one net that lie apart get a buffer for each group within
# macro_tap_span of the group's first gate, since one buffer could not drive
# ten gates across the derivative's east end within the aim (run r49,
# 73.4 ps at BUFx24).
proc gate_groups {pins span} {
  set sorted [lsort -integer -index 1 [lmap pin $pins { list $pin {*}[[$pin getInst] getLocation] }]]
  set groups {}
  set group {}
  foreach entry $sorted {
    lassign $entry pin x y
    if {[llength $group] && abs($x - $first_x) + abs($y - $first_y) > $span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} { lassign [list $x $y] first_x first_y }
    lappend group $pin
  }
  if {[llength $group]} { lappend groups $group }
  return $groups
}

set split {}
dict for {net_name pins} $tapped {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property [get_pins [[$pin getInst] getName]/CLK] slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  if {$worst <= $clock_slew} continue
  foreach group [gate_groups $pins [expr {round($macro_tap_span * $dbu)}]] {
    lappend split [list $net_name $group $worst]
  }
}
foreach entry $split {
  lassign $entry net_name pins worst
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set source [parent_net $block $net_name]

  set name clock_macro_tap_$tap_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set gate [get_cells [[$pin getInst] getName]]
    unset_dont_touch $gate
    $pin disconnect
    $pin connect $net
    set_dont_touch $gate
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  lappend taps [list $buffer $name $x $y $source [$block findNet $net_name]]
  puts "clock: [llength $pins] macro gates from $net_name behind $name on [$source getName] ([format %.1f $worst] ps before)"
  incr tap_index
}

# Beside the gates, a buffer's input wire from the upper net is long, and
# its input transition reached 104 ps at SS in run r47, against the grade's
# 60 ps on clock nets. Each buffer is tried at six places, in fifths of the
# way from the net's sink nearest to the gates up to them, and stands nearest the
# gates where its input and the gates' clock pins meet the aim. A buffer
# that meets it nowhere on the upper net goes back to the gates' own net,
# as in release 1.5, since a second buffer would take the level back.
proc tap_slew {name} {
  set worst 0.0
  foreach pin [concat [get_pins $name/A] [get_pins -of_objects [get_nets ${name}_net] -filter "direction == input"]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}

proc nearest_sink {net x y skip} {
  set found [list $x $y]
  set best ""
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [[$sink getInst] getName] eq $skip} continue
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set found [list $sink_x $sink_y]
      set best $distance
    }
  }
  return $found
}

proc place_taps {taps level aim} {
  set spots {}
  foreach tap $taps {
    lassign $tap buffer name x y upper own
    set net [expr {$level eq "upper" ? $upper : $own}]
    set pin [$buffer findITerm A]
    unset_dont_touch [get_cells $name]
    $pin disconnect
    $pin connect $net
    set_dont_touch [get_cells $name]
    dict set spots $name [list {*}[nearest_sink $net $x $y $name] $x $y]
  }
  set chosen {}
  for {set step 5} {$step >= 0} {incr step -1} {
    set fraction [expr {$step / 5.0}]
    foreach tap $taps {
      lassign $tap buffer name
      lassign [dict get $spots $name] sink_x sink_y gates_x gates_y
      $buffer setLocation [expr {round($sink_x + $fraction * ($gates_x - $sink_x))}] \
        [expr {round($sink_y + $fraction * ($gates_y - $sink_y))}]
    }
    estimate_parasitics -placement
    foreach tap $taps {
      set name [lindex $tap 1]
      set slew [tap_slew $name]
      if {![dict exists $chosen $name] || ([lindex [dict get $chosen $name] 1] > $aim && $slew < [lindex [dict get $chosen $name] 1])} {
        dict set chosen $name [list $step $slew]
      }
    }
  }
  foreach tap $taps {
    lassign $tap buffer name
    lassign [dict get $spots $name] sink_x sink_y gates_x gates_y
    lassign [dict get $chosen $name] step slew
    set fraction [expr {$step / 5.0}]
    $buffer setLocation [expr {round($sink_x + $fraction * ($gates_x - $sink_x))}] \
      [expr {round($sink_y + $fraction * ($gates_y - $sink_y))}]
    puts "clock: $name on the $level net at [expr {$step * 20}]% of the way to its gates, [format %.1f $slew] ps"
  }
  return $chosen
}

set chosen [place_taps $taps upper $clock_inner_slew]
set fallback {}
foreach tap $taps {
  if {[lindex [dict get $chosen [lindex $tap 1]] 1] > $clock_inner_slew} { lappend fallback $tap }
}
if {[llength $fallback]} { place_taps $fallback own $clock_inner_slew }

# The tree builder aims its slew at the register clock pins only, and the
# timer holds the tree's inner pins to the data limit, so inner pins of
# releases 1.5 and earlier reached 62 to 81 ps at SS. A clock net whose pins
# miss the aim has its driver taken one size up, as often as that helps.
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}

proc next_size {master} {
  if {![regexp {^(BUF|ICG)[^_]*(_ASAP7_75t_\w+)$} [$master getName] -> kind flavour]} { return "" }
  set next ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![string match "${kind}*$flavour" $name] || [string match *xp33* $name]} continue
      if {$kind eq "ICG" && ![string match *DC* $name] && [string match *DC* [$master getName]]} continue
      if {[$candidate getWidth] <= [$master getWidth]} continue
      if {$next eq "" || [$candidate getWidth] < [$next getWidth]} { set next $candidate }
    }
  }
  return $next
}

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slew [clock_net_slew $net]
    if {$slew <= $clock_inner_slew} continue
    set inst [$driver getInst]
    set next [next_size [$inst getMaster]]
    if {$next eq ""} continue
    set cell [get_cells [$inst getName]]
    set held [expr {[string match clock_macro_* [$inst getName]] || [dict exists $macro_gates [$inst getName]]}]
    if {$held} { unset_dont_touch $cell }
    puts "clock: [$net getName] at [format %.1f $slew] ps, [$inst getName] [[$inst getMaster] getName] to [$next getName]"
    $inst swapMaster $next
    if {$held} { set_dont_touch $cell }
    incr resized
  }
  if {$resized == 0} break
}
detailed_placement
estimate_parasitics -placement

# A clock net that still misses the aim gets a second driver of the same
# size on the same input net, for the loads that lie nearer its farthest load
# than its driver, which move to it. The clone is tried beside those loads
# and halfway to them, and stays where the worst transition of the net, its
# clone's net and their input net comes out lower than before; elsewhere it
# would only move the miss up the tree. In run r57 the derivative's leaf net
# behind two macro taps stayed at 60.1 ps with its driver at BUFx24 and
# reached 63.0 ps once routed.
proc far_loads {net inst} {
  lassign [$inst getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  lassign [lindex [lsort -integer -decreasing -index 3 $loads] 0] farthest far_x far_y
  set far {}
  foreach load $loads {
    lassign $load iterm x y distance
    if {abs($x - $far_x) + abs($y - $far_y) < $distance} { lappend far $load }
  }
  if {[llength $far] == [llength $loads]} { return {} }
  return $far
}

proc move_loads {loads net} {
  foreach load $loads {
    set iterm [lindex $load 0]
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $held
  }
}

proc clone_driver {block net index} {
  set inst [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  set input [[$inst findITerm A] getNet]
  set loads [far_loads $net $inst]
  if {![llength $loads]} { return "" }
  set before [expr {max([clock_net_slew $net], [clock_net_slew $input])}]

  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$inst getLocation] driver_x driver_y
  set name clkbuf_clone_$index
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $clone_net
  $clone setPlacementStatus PLACED
  move_loads $loads $clone_net

  set best ""
  foreach {place_x place_y} [list $x $y [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] {
    $clone setLocation $place_x $place_y
    estimate_parasitics -placement
    set after [expr {max([clock_net_slew $net], [clock_net_slew $clone_net], [clock_net_slew $input])}]
    if {$best eq "" || $after < [lindex $best 0]} { set best [list $after $place_x $place_y] }
  }
  lassign $best after place_x place_y
  if {$after >= $before} {
    move_loads $loads $net
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    estimate_parasitics -placement
    return ""
  }
  $clone setLocation $place_x $place_y
  return [format "%s with %d loads, %.1f to %.1f ps over the three nets" $name [llength $loads] $before $after]
}

set clone_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set slew [clock_net_slew $net]
  if {$slew <= $clock_inner_slew} continue
  set clone [clone_driver $block $net $clone_index]
  if {$clone eq ""} {
    puts "clock: [$net getName] still at [format %.1f $slew] ps"
    continue
  }
  puts "clock: [$net getName] at [format %.1f $slew] ps, $clone"
  incr clone_index
}
if {$clone_index > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [clock_net_slew $net]
    if {$slew > $clock_inner_slew} { puts "clock: [$net getName] after the clones at [format %.1f $slew] ps" }
  }
}

# The lockup latch sits at the scan pins, far from the chain's next flop, and
# the scan enable tree's nets miss the slew limit once extracted, so both are
# freed for repair.
unset_dont_touch [get_nets {scan_lockup_q scan_enable_*}]
unset_dont_touch [get_cells scan_enable_buffer_*]

# scan order by leaf, now that the leaves stand
source flow/scan_order.tcl
keep_spare_flops 1

free_scan_enable {func shift}
repair_design -case_ports -slew_margin $slew_margin
load_modes {func shift}
repair_setup $setup_margin
source flow/hold_delay.tcl
delay_hold_ends $block $hold_delay_cells $hold_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

file mkdir $build/cts
keep_spare_flops 0
write_db $build/cts/l2dl.odb
write_def $build/cts/l2dl.def
write_verilog $build/cts/l2dl.v

estimate_parasitics -placement
report_cts -out_file $build/cts/tree.txt
report_clock_skew -digits 1 > $build/cts/skew.txt
report_clock_latency -digits 1 >> $build/cts/skew.txt
report_scenes $build/cts/slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/cts/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/cts/hold.txt
report_check_types -max_slew -max_capacitance -violators > $build/cts/limits.txt
report_design_area
