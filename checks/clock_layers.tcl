set trunk_layers [expr {[info exists ::env(CLOCK_TRUNK_LAYERS)] ? $::env(CLOCK_TRUNK_LAYERS) : {M6 M7}}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {core_clk hclk}}]

proc fail {message} {
  puts "CLOCK_LAYERS FAIL: $message"
  exit 1
}

# layout
if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
  if {[catch {read_db $::env(CLOCK_ODB)} error]} { fail "cannot read $::env(CLOCK_ODB): $error" }
} elseif {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
  if {![info exists ::env(KIT_LEFS)] || $::env(KIT_LEFS) eq ""} { fail "KIT_LEFS not set" }
  foreach lef $::env(KIT_LEFS) {
    if {[catch {read_lef $lef} error]} { fail "cannot read $lef: $error" }
  }
  if {[catch {read_def $::env(CLOCK_DEF)} error]} { fail "cannot read $::env(CLOCK_DEF): $error" }
} else {
  fail "neither CLOCK_DEF nor CLOCK_ODB set"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block loaded" }
set micron [expr {double([$block getDbUnitsPerMicron])}]

# trace from the ports
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no clock port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { fail "clock port $port drives no net" }
  lappend queue [list $net $port]
}

set trunk {}
set leaves {}
set seen {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net root
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1

  set tree_sinks {}
  set leaf_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB|ICG|CKINV|CKBUF)} [$master getName]]} {
      incr leaf_sinks
    } else {
      lappend tree_sinks $inst
    }
  }
  if {$leaf_sinks > 0} {
    lappend leaves [list $net $root [llength $tree_sinks] $leaf_sinks]
  } else {
    lappend trunk [list $net $root [llength $tree_sinks]]
  }
  foreach inst $tree_sinks {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $root]
      }
    }
  }
}
if {[llength $trunk] == 0} { fail "no clock net above the leaves" }

puts "rule: on a net above the leaves every wire segment must lie on [join $trunk_layers { or }]"
puts "rule: vias below [lindex $trunk_layers 0] over a pin of the net are pin access, listed and allowed"
puts "rule: any other via below [lindex $trunk_layers 0] is listed as stray, and the wires it joins fail"
puts ""

# wires of the trunk nets
set wires_off 0
set unrouted 0
set access_report {}
foreach entry $trunk {
  lassign $entry net root sinks
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts [format "%-40s %-9s %3d buffers  unrouted" $name $root $sinks]
    incr unrouted
    continue
  }

  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox]]
  }

  set lengths {}
  set segments {}
  set access {}
  set stray {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {![$box isVia]} {
        set layer [[$shape cget -layer] getName]
        set length [expr {max($x1 - $x0, $y1 - $y0) / $micron}]
        dict incr segments $layer
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getVia] }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {[lsearch $trunk_layers $bottom] >= 0 && [lsearch $trunk_layers $top] >= 0} { continue }
      set pin ""
      foreach entry $pins {
        lassign $entry pin_name pin_box
        if {$x0 <= [$pin_box xMax] && $x1 >= [$pin_box xMin] && $y0 <= [$pin_box yMax] && $y1 >= [$pin_box yMin]} {
          set pin $pin_name
          break
        }
      }
      if {$pin ne ""} {
        dict lappend access $pin "$bottom-$top"
      } else {
        lappend stray "$bottom-$top at ([format %.3f [expr {$x0 / $micron}]] [format %.3f [expr {$y0 / $micron}]])"
      }
    }
  }

  set layers {}
  set off {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend layers [format "%s %.2f um" $layer [dict get $lengths $layer]]
    if {[lsearch $trunk_layers $layer] < 0} {
      lappend off $layer
      incr wires_off [dict get $segments $layer]
    }
  }
  set verdict [expr {[llength $off] ? "off [join $off ,]" : "ok"}]
  puts [format "%-40s %-9s %3d buffers  %-4s  %s" $name $root $sinks $verdict [join $layers ", "]]
  foreach pin [dict keys $access] {
    lappend access_report "  $name  $pin  [join [lsort -unique [dict get $access $pin]] { }]"
  }
  foreach item $stray {
    lappend access_report "  $name  stray via $item"
  }
}

puts ""
puts "pin access and stray vias"
if {[llength $access_report] == 0} { puts "  none" }
foreach line $access_report { puts $line }

puts ""
puts "leaf nets: [llength $leaves], any layer allowed"
foreach entry $leaves {
  lassign $entry net root tree leaf
  if {$tree > 0} {
    puts "  [$net getName] drives $tree tree cells beside $leaf leaves, judged as a leaf net"
  }
}

puts ""
if {$unrouted > 0} { fail "$unrouted clock nets above the leaves unrouted" }
if {$wires_off > 0} { fail "$wires_off wire segments off [join $trunk_layers /] on [llength $trunk] nets above the leaves" }
puts "CLOCK_LAYERS PASS: [llength $trunk] nets above the leaves on [join $trunk_layers /] only"
