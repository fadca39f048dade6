# Registers whose output misses the slew aim at placement take the next drive
# of their scan flop before slew repair, which would else split their nets
# with buffers: in runs r28 and r29 about 2,400 slew buffers hung behind
# registers, nearly all of them SDFHx1, and most on nets of one to four loads.
proc size_registers {block aim} {
  set db [ord::get_db]
  set sized {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx([1-3])_ASAP7_75t_L$} $master -> drive]} continue
    set name [$inst getName]
    set pin [get_pins $name/QN]
    while {$drive < 4} {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $aim} break
      incr drive
      $inst swapMaster [$db findMaster SDFHx${drive}_ASAP7_75t_L]
      dict set sized $name $drive
    }
  }
  set counts {}
  dict for {name drive} $sized { dict incr counts SDFHx$drive }
  puts "registers: [dict size $sized] sized up for slew ($counts)"
}
