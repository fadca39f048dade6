# Hold by delay cells. The memories' views ask 50 ps of hold at every input
# pin, and inputs from ports reach registers long before the clock tree does,
# so hold repair built chains of up to eight plain buffers at those ends. Such
# an end that still needs more than one buffer gives gets one of the kit's
# delay cells instead, the largest that its hold need and its setup slack both
# allow; hold repair then mends what is left with buffers, as everywhere else.
# Other register ends are left to hold repair: where one source feeds many of
# them, as the bridge's write data feeds the register file, repair shares its
# buffers ahead of the fanout, and a cell at each end would not (run r28).
# hold_delay_cells lists each delay cell with its early delay at FF and its
# late delay at SS, in ps, at a small load.

# the data inputs of the macros and the registers, each with whether it is a macro's
proc hold_ends {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set block_master [$master isBlock]
    if {!$block_master && ![string match SDFH* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      if {!$block_master && [$mterm getName] ni {D SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend pins [$inst getName]/[$mterm getName] $block_master
    }
  }
  return $pins
}

proc delay_hold_ends {block cells hold_margin setup_margin} {
  set names [lmap {cell fast slow} $cells { set cell }]
  set least [lindex $cells end-1]
  unset_dont_use $names
  set inserted {}
  set by_cell {}
  foreach {name macro} [hold_ends $block] {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold_margin - $hold < $least} continue
    if {!$macro} {
      # a register end only where its worst hold path starts at an input port
      set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
      if {![llength $paths] || [string match */* [get_full_name [get_property [lindex $paths 0] startpoint]]]} continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} continue
    set need [expr {$hold_margin - $hold}]
    foreach {cell fast slow} $cells {
      if {$fast <= $need && $setup - $slow >= $setup_margin} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_delay]
        lappend inserted [get_full_name $buffer]
        dict incr by_cell $cell
        break
      }
    }
  }
  set_dont_use $names
  if {[llength $inserted]} { set_dont_touch [get_cells $inserted] }
  puts "hold: [llength $inserted] delay cells ($by_cell)"
  return $inserted
}
