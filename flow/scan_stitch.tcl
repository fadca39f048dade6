set db [ord::get_db]
set block [ord::get_db_block]

# the port net at the root of a clock pin, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { return [$net getName] }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops, with each synchronizer's stages kept together so no chain ends on a first stage
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set items {}
set taken {}
dict for {name inst} $flops {
  if {[dict exists $taken $name]} continue
  if {[regexp {^(.*\.)stage1(\[[0-9]+\])?\$} $name -> prefix index]} {
    set second [lsearch -inline -glob [dict keys $flops] "${prefix}q$index\$*"]
    if {$second ne ""} {
      lappend items [list $inst [dict get $flops $second]]
      dict set taken $name 1
      dict set taken $second 1
      continue
    }
  }
  if {[regexp {^(.*\.)q(\[[0-9]+\])?\$} $name -> prefix index] &&
      [lsearch -glob [dict keys $flops] "${prefix}stage1$index\$*"] >= 0} continue
  lappend items [list $inst]
  dict set taken $name 1
}

# hclk flops head chain 0
set fabric {}
set core {}
foreach item $items {
  if {[clock_root [[lindex $item 0] findITerm CLK]] eq "hclk"} {
    lappend fabric $item
  } else {
    lappend core $item
  }
}

proc by_place {items} {
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lmap item $items {
    lassign [centre [lindex $item 0]] x y
    list $item $x $y
  }]]] { lindex $entry 0 }
}

set total 0
foreach item $items { incr total [llength $item] }
set fabric_count 0
foreach item $fabric { incr fabric_count [llength $item] }
set length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

# Core flops go into strips from west to east. Chain 0 takes the strip that
# holds the bridge, since its head is the hclk segment.
set fabric_x 0
foreach item $fabric { set fabric_x [expr {$fabric_x + [lindex [centre [lindex $item 0]] 0]}] }
set die_width [[$block getDieArea] xMax]
set home [expr {[llength $fabric] ? min($chain_count - 1, int(double($fabric_x) / [llength $fabric] / $die_width * $chain_count)) : 0}]

set slots {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend slots [expr {$chain == $home ? 0 : ($chain < $home ? $chain + 1 : $chain)}]
}

set sorted [lsort -integer -index 1 [lmap item $core { list $item [lindex [centre [lindex $item 0]] 0] }]]
set sorted [lmap entry $sorted { lindex $entry 0 }]
set chains [lrepeat $chain_count {}]
set position 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $slots $strip]
  set want [expr {$length + ($chain < $longer ? 1 : 0) - ($chain == 0 ? $fabric_count : 0)}]
  set members {}
  set count 0
  while {$position < [llength $sorted] && ($count < $want || $strip == $chain_count - 1)} {
    set item [lindex $sorted $position]
    lappend members $item
    incr count [llength $item]
    incr position
  }
  # serpentine by row inside the strip
  set members [by_place $members]
  if {$strip % 2} { set members [lreverse $members] }
  lset chains $chain $members
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc link {block net inst} {
  set pin [$inst findITerm SI]
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  $pin connect $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set sequence [lindex $chains $chain]
  if {$chain == 0 && [llength $fabric]} {
    foreach item [by_place $fabric] {
      foreach inst $item {
        link $block $net $inst
        set net [output_net $block $inst]
        incr count
      }
    }
    # lockup latch between the hclk segment and the core flops
    set last [lindex [lindex [by_place $fabric] end] end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [centre $last] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $net
  }
  foreach item $sequence {
    foreach inst $item {
      link $block $net $inst
      set net [output_net $block $inst]
      incr count
    }
  }

  # the port keeps its synthesized buffer, which now reads the chain
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lappend lengths $count
}
puts "scan: chains [join $lengths { }]"

# scan_en buffer tree by place: 24 enable pins under each BUFx6f at the
# leaves, six buffers under each BUFx12f above. The scan inputs' enable pins
# take about 1 fF each, so 24 of them with their wire load a leaf buffer with
# some 35 fF. In run r29 the levels above took 24 buffers each as well, and
# their buffers saw up to 652 ps of transition, after which slew repair split
# most of the leaf nets again.
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_L]
set enable [$block findNet scan_en]

# buffers that placement put on the net give way to a tree by place
proc enable_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[enable_loads $output]
        foreach load [$output getITerms] { $load disconnect }
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $pin
    }
  }
  return $loads
}
set loads [enable_loads $enable]
foreach pin $loads {
  $pin disconnect
  $pin connect $enable
}
set level 0
set tree_cells {}
while {[llength $loads] > ($level == 0 ? 24 : 6)} {
  set size [expr {$level == 0 ? 24 : 6}]
  set buffer_master [expr {$level == 0 ? $leaf_master : $upper_master}]
  set placed [lsort -integer -index 1 [lmap pin $loads {
    lassign [centre [$pin getInst]] x y
    list $pin $x $y
  }]]
  set groups [expr {([llength $placed] + $size - 1) / $size}]
  set columns [expr {max(1, int(sqrt($groups / 4.0) * 4))}]
  set per_column [expr {([llength $placed] + $columns - 1) / $columns}]
  set next {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 2 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $slice]} {incr start $size} {
      set group [lrange $slice $start [expr {$start + $size - 1}]]
      set name "scan_enable_buffer_${level}_$index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry pin x y
        $pin disconnect
        $pin connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $enable
      lappend next [$buffer findITerm A]
      lappend tree_cells $name
      incr index
    }
  }
  set loads $next
  incr level
}
puts "scan: scan_en tree of [llength $tree_cells] buffers in $level levels"
global_connect
