# Cells whose output misses the slew aim at placement take the next drive of
# their own kind (same function, footprint family and threshold voltage)
# before slew repair, which would else split their nets with buffers. In runs
# r28 and r29 about 2,400 slew buffers hung behind registers, nearly all
# SDFHx1, and 3,500 of the slew buffers split nets of one to four loads
# behind half-strength logic cells (OAI22xp5, INVxp67 and the like).

# drives of each kind in the loaded libraries: name without the drive, the
# drive as a number, and the threshold voltage's suffix
proc drive_ladders {} {
  set ladders {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      set name [$cell getName]
      if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_(L|SL)$} $name -> kind drive tail vt]} continue
      set value [string map {p .} [expr {[string index $drive 0] eq "p" ? "0$drive" : $drive}]]
      dict lappend ladders "$kind/$tail/$vt" [list $value $name]
    }
  }
  dict for {key steps} $ladders { dict set ladders $key [lsort -real -index 0 $steps] }
  return $ladders
}

proc size_drivers {block aim} {
  set db [ord::get_db]
  set ladders [drive_ladders]
  set sized 0
  set by_kind {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_(L|SL)$} $master -> kind drive tail vt]} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE|HB|DHL|DLL)} $kind]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getMTerm]; break }
    }
    if {$output eq ""} continue
    set pin [get_pins [$inst getName]/[$output getName]]
    set ladder [lmap step [dict get $ladders "$kind/$tail/$vt"] { lindex $step 1 }]
    set index [lsearch -exact $ladder $master]
    set changed 0
    while {$index >= 0 && $index < [llength $ladder] - 1} {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $aim} break
      incr index
      $inst swapMaster [$db findMaster [lindex $ladder $index]]
      set changed 1
    }
    if {$changed} {
      incr sized
      dict incr by_kind $kind
    }
  }
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_kind] 0 15]
  puts "drivers: $sized cells sized up for slew ($top)"
}
