source flow/kit.tcl
source flow/settings.tcl
source flow/scenes.tcl

set def $build/final/l2dl.def
if {[info exists ::env(BUFFERS_DEF)]} { set def $::env(BUFFERS_DEF) }
set spef [file rootname $def].spef
set synth_netlist $build/synth/l2dl.v
set out $build/buffers
if {[info exists ::env(BUFFERS_OUT)]} { set out $::env(BUFFERS_OUT) }
file mkdir $out

foreach file [list $def $spef $synth_netlist] {
  if {![file exists $file]} { error "buffers: $file is missing" }
}
read_def $def
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} { error "buffers: $def places no cells" }
set ::clock_tree_built 1
load_modes {func shift}
read_spef $spef

# synthesized names, without the escapes that the netlist and DEF write differently
set synthesized {}
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> master name]} {
    if {$master in {module input output inout wire}} continue
    dict set synthesized [string map {\\ ""} $name] $master
  }
}
close $channel
if {[dict size $synthesized] < 1000} { error "buffers: $synth_netlist holds [dict size $synthesized] cells" }

# The layout tool and the flow's own scripts name what they add by these
# patterns. A name that matches none stops the count, so that a new repair
# step is named here before it is counted.
set patterns {
  {^hold[0-9]+$}                         hold
  {^hold_delay[0-9]+$}                   hold
  {^load_slew[0-9]+$}                    slew
  {^(max_cap|max_length|fanout|wire)[0-9]+$} slew
  {^(rebuffer|remap)[0-9]+$}             timing
  {^clkbuf_}                             tree
  {^clock_macro_}                        tree
  {^(input|output)[0-9]+$}               port
  {^scan_enable_buffer_[0-9]+_[0-9]+$}   scan
  {^scan_lockup$}                        scan
  {^spare_[sc][0-9]+_}                    spare
  {^TAP_TAPCELL_ROW_}                    tap
  {^PHY_EDGE_ROW_}                       tap
  {^FILLER_}                             fill
}

proc plain {name} { string map {\\ ""} $name }

set kind_of {}
set counts {}
set final_names {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set final_names $name 1
  if {[dict exists $synthesized $name]} {
    set kind synthesis
  } elseif {[string match TIE* [[$inst getMaster] getName]] && [regexp {^(.*)_[0-9]+$} $name -> origin]
            && [dict exists $synthesized $origin]} {
    # copies of a tie cell, one for each pin it held
    set kind tie
  } else {
    set kind ""
    foreach {pattern candidate} $patterns {
      if {[regexp $pattern $name]} {
        set kind $candidate
        break
      }
    }
    if {$kind eq ""} { error "buffers: no known step names [$inst getName] ([[$inst getMaster] getName])" }
  }
  dict set kind_of $inst $kind
  dict incr counts $kind
}
set removed 0
dict for {name master} $synthesized {
  if {![dict exists $final_names $name]} { incr removed }
}

# buffers and the kit's delay cells, which hold repair's script places
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# input pins and output ports behind a net, through buffers that are not the tree's
proc endpoints {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[is_buffer $inst] && [dict get $::kind_of $inst] ne "tree"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend found {*}[endpoints $next] }
    } else {
      lappend found $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
  }
  return $found
}

# the driver of a net, back through buffers other than the trees' and the ports'
proc root_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] { return $port }
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [dict get $::kind_of $inst] in {tree scan port}} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}

proc drives_port {loads} {
  foreach pin $loads {
    if {[catch {$pin getInst} load] || [dict get $::kind_of $load] eq "port"} { return 1 }
  }
  return 0
}

# whether the logic cone behind an output pin reaches a cell whose name or
# master matches, within depth cells and without passing a register
proc cone_reaches {driver depth name_pattern master_pattern} {
  if {$driver eq "NULL" || [catch {$driver getInst} inst]} {
    return [expr {$driver ne "NULL" && [regexp $name_pattern [$driver getName]]}]
  }
  if {[regexp $name_pattern [plain [$inst getName]]] || [regexp $master_pattern [[$inst getMaster] getName]]} { return 1 }
  if {$depth == 0 || [is_register $inst]} { return 0 }
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    if {[cone_reaches [root_driver [$pin getNet]] [expr {$depth - 1}] $name_pattern $master_pattern]} { return 1 }
  }
  return 0
}

proc pin_name {pin} {
  if {[catch {$pin getInst} inst]} { return [$pin getName] }
  return "[$inst getName]/[[$pin getMTerm] getName]"
}

proc timing_pin {pin} {
  if {[catch {$pin getInst}]} { return [get_ports [$pin getName]] }
  return [get_pins [pin_name $pin]]
}

# worst hold path to or through a pin in one mode over its three corners:
# slack, startpoint, the clock net of the launching register and the endpoint
proc hold_path {pin mode} {
  set through [expr {![catch {$pin getInst} inst] && ![is_register $inst]}]
  set worst ""
  foreach end [find_timing_paths {*}[expr {$through ? "-through" : "-to"}] [timing_pin $pin] -path_delay min \
                 -scenes [list ${mode}_SS ${mode}_TT ${mode}_FF] -group_path_count 3 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
    set start [get_property $end startpoint]
    set clock ""
    if {[string match */* [get_full_name $start]]} {
      set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $start]] findITerm CLK]
      if {$clock_pin ne "NULL"} { set clock [[$clock_pin getNet] getName] }
    }
    set endpoint [get_property $end endpoint]
    if {[string match */* [get_full_name $endpoint]]} {
      set endpoint [sta::sta_to_db_pin $endpoint]
    } else {
      set endpoint [[ord::get_db_block] findBTerm [get_full_name $endpoint]]
    }
    set worst [list $slack [get_full_name $start] $clock $endpoint]
  }
  return $worst
}

# hold buffers by endpoint and mode
set hold_classes {}
set hold_modes {}
set leaf_pairs {}
set cache {}
set channel [open $out/hold.csv w]
puts $channel "buffer,class,mode,func_slack,shift_slack,endpoint,startpoint"
dict for {inst kind} $kind_of {
  if {$kind ne "hold"} continue
  set best ""
  foreach pin [endpoints [[$inst findITerm Y] getNet]] {
    set name [pin_name $pin]
    if {![dict exists $cache $name]} {
      dict set cache $name [list [hold_path $pin func] [hold_path $pin shift]]
    }
    lassign [dict get $cache $name] func_path shift_path
    set func [lindex $func_path 0]
    set shift [lindex $shift_path 0]

    # the mode whose hold check is tighter at the endpoint, both within 1 ps
    if {$func eq "" && $shift eq ""} {
      set mode untimed
    } elseif {$func eq ""} {
      set mode shift
    } elseif {$shift eq ""} {
      set mode func
    } elseif {abs($func - $shift) < 1.0} {
      set mode both
    } else {
      set mode [expr {$func < $shift ? "func" : "shift"}]
    }
    set path [expr {$mode eq "shift" ? $shift_path : $func_path}]
    if {$path ne ""} {
      set pin [lindex $path 3]
      set name [pin_name $pin]
    }

    if {[catch {$pin getInst} load]} {
      set here [list 2 "port registers"]
    } elseif {[[$load getMaster] isBlock]} {
      set here [list 0 [expr {[regexp {^(wd|wdata|wmask)} [[$pin getMTerm] getName]] ? "SRAM data" : "SRAM address and control"}]]
    } elseif {[[$pin getMTerm] getName] eq "SI"} {
      set here [list 1 "scan input"]
    } elseif {$path ne "" && ![string match */* [lindex $path 1]]} {
      set here [list 2 "port registers"]
    } elseif {[is_register $load]} {
      set here [list 3 others]
    } else {
      set here [list 4 untimed]
    }
    if {$best eq "" || [lindex $here 0] < [lindex $best 0]} {
      set best [list {*}$here $mode $func $shift $name $path $pin]
    }
  }
  if {$best eq ""} { error "buffers: [$inst getName] drives no endpoint" }
  lassign $best rank class mode func shift name path pin
  dict incr hold_classes $class
  dict incr hold_modes "$class,$mode"
  puts $channel [join [list [$inst getName] $class $mode $func $shift $name [lindex $path 1]] ,]

  # for a scan input, whether the flop before it in the chain hangs from the same leaf
  if {$class eq "scan input" && [lindex $path 2] ne ""} {
    set capture [[[[$pin getInst] findITerm CLK] getNet] getName]
    dict incr leaf_pairs [expr {[lindex $path 2] eq $capture ? "same leaf" : "other leaf"}]
  }
}
close $channel

# location of a pin or a port
proc pin_place {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL"} {
    lassign [$port getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return ""
}

# One path of a full_clock_expanded report, split into the launch and capture
# clock arrivals, the check between the capture clock and the required time,
# and the data delay with and without the hold cells on the path.
proc read_hold_path {text cell} {
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_kind]} { return "" }
  if {![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $text -> end end_kind]} { return "" }
  if {![regexp {Corner: \S+_(SS|TT|FF)\s} $text -> corner]} { return "" }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { return "" }
  set section arrival
  set previous {"" 0.0}
  set launch ""
  set launch_leaf ""
  set launch_master ""
  set launch_output ""
  set capture ""
  set capture_leaf ""
  set pessimism 0.0
  set hold 0.0
  set own 0.0
  set endpoint ""
  set master ""
  set arrival ""
  set required ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
      set section required
      set previous {"" 0.0}
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required]} break
    regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> pessimism
    if {[regexp {external delay} $line]} {
      if {$section eq "arrival" && $launch eq ""} {
        lassign $previous launch_leaf launch
      } elseif {$section eq "required" && $capture eq ""} {
        lassign $previous capture_leaf capture
      }
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time name line_master]} continue
    if {$section eq "arrival"} {
      if {$launch eq "" && [string first $start/ $name] == 0} {
        set launch $time
        set launch_leaf [lindex $previous 0]
        set launch_master $line_master
      } elseif {$launch ne "" && $launch_output eq ""} {
        set launch_output $name
      }
      if {[regexp {^hold(_delay)?[0-9]+/} $name]} { set hold [expr {$hold + $delay}] }
      if {$name eq "$cell/Y"} { set own $delay }
      set endpoint $name
      set master $line_master
    } elseif {$capture eq "" && [string first $end/ $name] == 0} {
      set capture $time
      set capture_leaf [lindex $previous 0]
    }
    set previous [list $name $time]
  }
  if {$arrival eq "" || $required eq "" || $launch eq "" || $capture eq ""} { return "" }

  set pin [lindex [split $endpoint /] end]
  if {$master eq "out"} {
    set class "output ports"
  } elseif {$master in $::macro_masters} {
    set class "macro inputs"
  } elseif {$pin eq "SI"} {
    set class "scan inputs"
  } elseif {$pin eq "D" && [regexp {^(SDFH|DFF|DHL|DLL)} $master]} {
    set class "register D"
  } else {
    set class other
  }

  regexp {clocked by (\S+)} $start_kind -> start_clock
  regexp {clocked by (\S+)} $end_kind -> end_clock
  if {[string match "input port*" $start_kind]} {
    set launch_kind "input port"
    set launch_output $start
  } elseif {[info exists start_clock] && [info exists end_clock] && $start_clock ne $end_clock} {
    set launch_kind "other clock"
  } elseif {$launch_master in $::macro_masters} {
    set launch_kind macro
  } elseif {$launch_leaf ne "" && $launch_leaf eq $capture_leaf} {
    set launch_kind "same leaf"
  } else {
    set launch_kind "other leaf"
  }

  set distance ""
  set from [pin_place $launch_output]
  set to [pin_place [expr {$master eq "out" ? $end : $endpoint}]]
  if {$from ne "" && $to ne ""} {
    set dbu [[ord::get_db_block] getDefUnits]
    set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
  }

  dict create slack $slack corner $corner class $class launch $launch_kind start $start endpoint $endpoint \
    skew [expr {$capture + $pessimism - $launch}] pessimism $pessimism check [expr {$required - $capture - $pessimism}] \
    data [expr {$arrival - $launch - $hold}] hold $hold own $own distance $distance
}

# the worst hold path through a cell's output in one mode, over its three corners
proc hold_through {cell mode} {
  with_output_to_variable text {
    report_checks -path_delay min -through [get_pins $cell/Y] -scenes [list ${mode}_SS ${mode}_TT ${mode}_FF] \
      -format full_clock_expanded -digits 2 -no_line_splits
  }
  set worst ""
  foreach part [lrange [split [string map [list Startpoint: \x01Startpoint:] $text] \x01] 1 end] {
    set path [read_hold_path $part $cell]
    if {$path eq ""} { error "buffers: no hold path read through $cell/Y in $mode" }
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} { set worst $path }
  }
  return $worst
}

# hold cells by the endpoint of the worst hold path through each of them
set end_classes {"macro inputs" "scan inputs" "register D" "output ports" other}
set launch_kinds {"same leaf" "other leaf" "other clock" "input port" macro untimed}
set end_stats {}
set end_pins {}
set end_cells {}
set channel [open $out/hold_paths.csv w]
puts $channel "cell,master,class,mode,corner,launch,func_slack,shift_slack,skew,pessimism,check,data,hold,own,distance,endpoint,startpoint"
dict for {inst kind} $kind_of {
  if {$kind ne "hold"} continue
  set cell [plain [$inst getName]]
  set func [hold_through $cell func]
  set shift [hold_through $cell shift]
  set func_slack [expr {$func eq "" ? "" : [dict get $func slack]}]
  set shift_slack [expr {$shift eq "" ? "" : [dict get $shift slack]}]
  if {$func eq "" && $shift eq ""} {
    set mode untimed
  } elseif {$func eq ""} {
    set mode shift
  } elseif {$shift eq ""} {
    set mode func
  } elseif {abs($func_slack - $shift_slack) < 1.0} {
    set mode both
  } else {
    set mode [expr {$func_slack < $shift_slack ? "func" : "shift"}]
  }
  set path [expr {$mode eq "shift" ? $shift : $func}]
  set master [[$inst getMaster] getName]

  if {$path eq ""} {
    set class other
    dict lappend end_stats $class,count 1
    dict lappend end_stats $class,launch,untimed 1
    if {[string match HB* $master]} { dict lappend end_stats $class,delay 1 }
    puts $channel [join [list $cell $master $class $mode "" untimed "" "" "" "" "" "" "" "" "" "" ""] ,]
    continue
  }
  set class [dict get $path class]
  dict lappend end_stats $class,count 1
  if {[string match HB* $master]} { dict lappend end_stats $class,delay 1 }
  dict lappend end_stats $class,mode,$mode 1
  dict lappend end_stats $class,corner,[dict get $path corner] 1
  dict lappend end_stats $class,launch,[dict get $path launch] 1
  foreach key {skew check data hold slack} { dict lappend end_stats $class,$key [dict get $path $key] }
  dict lappend end_stats $class,need [expr {[dict get $path skew] + [dict get $path check] + $hold_margin - [dict get $path data]}]
  if {[dict get $path distance] ne ""} { dict lappend end_stats $class,distance [dict get $path distance] }
  dict lappend end_cells [dict get $path endpoint] [list [dict get $path own] [dict get $path slack] $class]
  dict set end_pins $class [dict get $path endpoint] 1
  set figures [lmap key {skew pessimism check data hold own distance} {
    expr {[dict get $path $key] eq "" ? "" : [format %.2f [dict get $path $key]]}
  }]
  puts $channel [join [list $cell $master $class $mode [dict get $path corner] [dict get $path launch] $func_slack $shift_slack \
    {*}$figures [dict get $path endpoint] [dict get $path start]] ,]
}
close $channel

# Cells that the hold margin does not need, estimated by endpoint: its cells
# in order of delay, largest first, for as long as the path's slack less the
# margin covers them.
dict for {endpoint cells} $end_cells {
  set room [expr {[tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 1 }]] - $hold_margin}]
  foreach cell [lsort -real -decreasing -index 0 $cells] {
    lassign $cell own slack class
    if {$own > $room} continue
    set room [expr {$room - $own}]
    dict lappend end_stats $class,excess 1
  }
}

# slew buffers by the net they were put on
set slew_classes {}
set slew_roots {}
set slew_fanouts {}
set reset_ports {core_rst_n hresetn}
dict for {inst kind} $kind_of {
  if {$kind ne "slew"} continue
  set driver [root_driver [[$inst findITerm A] getNet]]
  if {$driver eq "NULL"} { error "buffers: [$inst getName] has no driver" }
  set port [catch {$driver getInst} root]
  set root_name [expr {$port ? [$driver getName] : [plain [$root getName]]}]
  set loads [endpoints [[$inst findITerm Y] getNet]]
  if {($port && $root_name eq "scan_en") || (!$port && [dict get $kind_of $root] eq "scan")} {
    set class "scan enable tree"
  } elseif {($port && $root_name in $reset_ports) || [cone_reaches $driver 2 {reset_sync\.} {^$}]} {
    set class "reset tree"
  } elseif {[cone_reaches $driver 3 {^$} {^fakeram_256x64$}]} {
    set class "buffer pair read path"
  } elseif {[cone_reaches $driver 3 {^u_cipher_ctl\.ks_mem} {^$}]} {
    set class "keystream bus"
  } elseif {$port || [dict get $kind_of $root] eq "port" || [drives_port $loads]} {
    set class ports
  } else {
    set class others
    set unit [lindex [split $root_name .] 0]
    set what [expr {[is_register $root] ? "register" : "logic"}]
    dict incr slew_roots "$what [expr {[string match _* $unit] ? "(unnamed)" : $unit}]"
    set fanout [llength [endpoints [$driver getNet]]]
    dict incr slew_fanouts [expr {$fanout <= 4 ? "1 to 4" : $fanout <= 16 ? "5 to 16" : $fanout <= 64 ? "17 to 64" : "over 64"}]
  }
  dict incr slew_classes $class
}

# tables
set lines {}
lappend lines "cells by origin"
set final_count [llength [$block getInsts]]
foreach kind {synthesis scan port tree hold slew timing tie spare tap fill} {
  lappend lines [format "  %-10s %7d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
lappend lines [format "  %-10s %7d" removed -$removed]
lappend lines [format "  %-10s %7d (synthesized %d, of which %d macros)" final $final_count [dict size $synthesized] \
  [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? 1 : [continue]} }]]]
set delay_cells [llength [lmap {inst kind} $kind_of { expr {$kind eq "hold" && [string match HB* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
lappend lines [format "  %-10s %7d of the hold cells" "delay" $delay_cells]
lappend lines "hold buffers by endpoint and mode"
foreach class [lsort [dict keys $hold_classes]] {
  set parts {}
  foreach mode {func shift both untimed} {
    if {[dict exists $hold_modes "$class,$mode"]} { lappend parts "$mode [dict get $hold_modes "$class,$mode"]" }
  }
  lappend lines [format "  %-26s %6d  %s" $class [dict get $hold_classes $class] [join $parts {, }]]
}
dict for {pair count} $leaf_pairs {
  lappend lines [format "  scan input, launch on %-10s %6d" $pair $count]
}
proc mean {values} {
  if {![llength $values]} { return "" }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc tally {key} {
  expr {[dict exists $::end_stats $key] ? [llength [dict get $::end_stats $key]] : 0}
}
lappend lines "hold cells by endpoint class of the worst path through them"
lappend lines [format "  %-16s %6s %6s %6s %6s %6s %6s %6s %6s %6s" class cells delay ends func shift both SS TT FF]
foreach class $end_classes {
  set row [list [tally $class,count] [tally $class,delay] [expr {[dict exists $end_pins $class] ? [dict size [dict get $end_pins $class]] : 0}]]
  foreach mode {func shift both} { lappend row [tally $class,mode,$mode] }
  foreach corner {SS TT FF} { lappend row [tally $class,corner,$corner] }
  lappend lines [format "  %-16s %6d %6d %6d %6d %6d %6d %6d %6d %6d" $class {*}$row]
}
lappend lines "hold cells by endpoint class and launch"
lappend lines [format "  %-16s %10s %10s %11s %10s %6s %8s" class "same leaf" "other leaf" "other clock" "input port" macro untimed]
foreach class $end_classes {
  lappend lines [format "  %-16s %10d %10d %11d %10d %6d %8d" $class {*}[lmap kind $launch_kinds { tally $class,launch,$kind }]]
}
# Skew is the capture clock less the launch clock after the pessimism
# removal, check the uncertainty and library hold, data the path without its
# hold cells and need what the path lacks for the hold margin without them.
lappend lines "hold paths by endpoint class, mean per cell at the binding corner (ps, distance um)"
lappend lines [format "  %-16s %7s %7s %7s %7s %7s %7s %9s %7s" class skew check data need hold slack distance excess]
foreach class $end_classes {
  if {![tally $class,skew]} continue
  set row [lmap key {skew check data need hold slack distance} {
    expr {[dict exists $end_stats $class,$key] ? [mean [dict get $end_stats $class,$key]] : ""}
  }]
  lappend lines [format "  %-16s %7s %7s %7s %7s %7s %7s %9s %7d" $class {*}$row [tally $class,excess]]
}
lappend lines "slew buffers by net"
foreach class [lsort [dict keys $slew_classes]] {
  lappend lines [format "  %-26s %6d" $class [dict get $slew_classes $class]]
}
lappend lines "slew buffers of others, by loads of the net they split"
foreach bin {"1 to 4" "5 to 16" "17 to 64" "over 64"} {
  if {[dict exists $slew_fanouts $bin]} { lappend lines [format "  %-26s %6d" $bin [dict get $slew_fanouts $bin]] }
}
lappend lines "slew buffers of others, by root"
foreach {root count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $slew_roots] 0 19] {
  lappend lines [format "  %-26s %6d" $root $count]
}
set channel [open $out/buffers.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
