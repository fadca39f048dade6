# Hold at the macros' inputs. The memories' views ask 50 ps of hold at every
# input pin, and a chain of plain buffers made up most of that. Where a pin
# still needs more than one buffer gives, it gets one of the kit's delay cells
# instead, the largest that the pin's hold need and setup slack both allow;
# hold repair then mends what is left, with buffers as everywhere else.
# macro_hold_cells lists each delay cell with its early delay at FF and its
# late delay at SS, in ps, for a small load.
proc delay_macro_inputs {block cells hold_margin setup_margin} {
  unset_dont_use [lmap {cell fast slow} $cells { set cell }]
  set inserted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$inst getName]/[$mterm getName]]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
      set need [expr {$hold_margin - $hold}]
      foreach {cell fast slow} $cells {
        if {$fast <= $need && $setup - $slow >= $setup_margin} {
          set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_delay]
          lappend inserted [get_full_name $buffer]
          break
        }
      }
    }
  }
  set_dont_use [lmap {cell fast slow} $cells { set cell }]
  if {[llength $inserted]} { set_dont_touch [get_cells $inserted] }
  puts "hold: [llength $inserted] delay cells at macro inputs"
  return $inserted
}
