# The chains were stitched by place before the tree was built, so most links
# ran between two leaves, and the skew between leaves cost a hold buffer on a
# third of the scan inputs in shift. Each chain keeps its flops and is
# reordered leaf by leaf.

proc scan_output {block inst} {
  set pin [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc scan_input {inst} {
  $inst findITerm [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "D"}]
}

# the element or port behind a scan input, back through buffers
proc scan_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] { return [$port getName] }
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The chain's tail moves at the top of the path that serves the scan output
# alone. Placement's repair may have hung that path on a buffer that also
# feeds logic, and moving that buffer would move the logic with it.
proc tail_pin {block port} {
  set pin [$block findBTerm $port]
  set net [$pin getNet]
  while {1} {
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} { return $pin }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return $pin }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

# buffers left without loads once the links move
proc drop_idle_buffers {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach pin [$net getITerms] { if {[$pin isInputSignal]} { incr loads } }
    if {$loads || [llength [$net getBTerms]]} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# nearest first, from a point
proc nearest_order {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
      lassign [lindex $entry 1] entry_x entry_y
      set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend order [lindex $entry 0]
    lassign [lindex $entry 2] x y
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# The leaves of a chain are visited nearest first among those clocked no
# later than the current one, within scan_leaf_slack ps at SS, so that a link
# between two leaves mostly runs from a later clock to an earlier one and its
# scan input needs no hold buffer. Only where no such leaf is left does the
# chain take the nearest of the others.
proc leaf_order {entries arrivals x y slack} {
  set order {}
  set current ""
  while {[llength $entries]} {
    set best ""
    set best_distance ""
    set best_early ""
    set best_early_distance ""
    set index 0
    foreach entry $entries {
      lassign [lindex $entry 1] entry_x entry_y
      set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      if {$current eq "" || [dict get $arrivals [lindex $entry 0]] <= $current + $slack} {
        if {$best_early_distance eq "" || $distance < $best_early_distance} {
          set best_early $index
          set best_early_distance $distance
        }
      }
      incr index
    }
    if {$best_early ne ""} { set best $best_early }
    set entry [lindex $entries $best]
    lappend order [lindex $entry 0]
    set current [dict get $arrivals [lindex $entry 0]]
    lassign [lindex $entry 2] x y
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# chains as they stand, from each scan_in port
set successor {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && [$inst getName] ne "scan_lockup"} continue
  set source [scan_source [scan_input $inst]]
  if {$source ne ""} { dict set successor $source $inst }
}

set links_before 0
set links_after 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements {}
  set key "scan_in\[$chain\]"
  while {[dict exists $successor $key]} {
    set inst [dict get $successor $key]
    lappend elements $inst
    set key [$inst getName]
  }

  # chain 0 keeps its hclk segment and the lockup latch ahead of the core flops
  set head_pin [scan_input [lindex $elements 0]]
  set start 0
  set lockup [lsearch -exact [lmap inst $elements { $inst getName }] scan_lockup]
  if {$lockup >= 0} { set start [expr {$lockup + 1}] }
  set members [lrange $elements $start end]
  if {[llength $members] < 2} continue
  set head_net [expr {$start ? [scan_output $block [lindex $elements $lockup]] : [[scan_input [lindex $members 0]] getNet]}]
  set tail [tail_pin $block "scan_out\[$chain\]"]
  if {[scan_source $tail] ne [[lindex $members end] getName]} {
    error "scan order: chain $chain does not end at scan_out\[$chain\]"
  }

  # a synchronizer's stages stay together
  set items {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set next [lindex $members [expr {$index + 1}]]
    if {$next ne "" && [regexp {^(.*\.)stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> prefix bit]
        && [string first "${prefix}q$bit\$" [$next getName]] == 0} {
      lappend items [list $inst $next]
      incr index
    } else {
      lappend items [list $inst]
    }
  }

  for {set index 1} {$index < [llength $members]} {incr index} {
    incr links_before
    if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members [expr {$index - 1}]]]} { incr crossings_before }
  }

  # leaves from the head as leaf_order says, and flops nearest first inside each
  set groups {}
  foreach item $items { dict lappend groups [leaf_of [lindex $item 0]] $item }
  set group_entries {}
  set arrivals {}
  dict for {leaf group} $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign [place_of [lindex $item 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend group_entries [list $leaf $centre $centre]
    set clock_pin [get_pins [[lindex $group 0 0] getName]/CLK]
    set arrival [get_property $clock_pin arrival_max]
    dict set arrivals $leaf [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
  }
  set head_inst [expr {$start ? [lindex $elements $lockup] : [lindex $members 0]}]
  lassign [place_of $head_inst] x y
  set order {}
  foreach leaf [leaf_order $group_entries $arrivals $x $y $scan_leaf_slack] {
    set entries [lmap item [dict get $groups $leaf] {
      list $item [place_of [lindex $item 0]] [place_of [lindex $item end]]
    }]
    foreach item [nearest_order $entries $x $y] {
      lappend order {*}$item
      lassign [place_of [lindex $item end]] x y
    }
  }

  # relink: each scan input reads the output of the flop before it
  set old_nets {}
  set net $head_net
  foreach inst $order {
    set pin [scan_input $inst]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $net
    set net [scan_output $block $inst]
  }
  lappend old_nets [$tail getNet]
  $tail disconnect
  $tail connect $net

  # Two links can share a buffer, so each net is looked up again by name
  # before its idle buffers go.
  set names [lsort -unique [lmap old $old_nets { expr {$old eq "NULL" || $old eq $head_net ? [continue] : [$old getName]} }]]
  foreach name $names {
    set old [$block findNet $name]
    if {$old ne "NULL"} { drop_idle_buffers $old }
  }

  for {set index 1} {$index < [llength $order]} {incr index} {
    incr links_after
    if {[leaf_of [lindex $order $index]] ne [leaf_of [lindex $order [expr {$index - 1}]]]} { incr crossings_after }
  }
}
puts "scan order: $crossings_before of $links_before core links changed leaf before, $crossings_after after"
