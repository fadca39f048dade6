# timing views of both modes at the three corners, the slow one first
proc corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend files [glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_2*.lib*]
  }
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${corner}_nldm_2*.lib*]
  }
  # the macros have a typical view alone, which the grade derates
  foreach macro $::macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

foreach corner {TT FF} {
  foreach file [corner_libraries $corner] {
    if {![string match *fake* $file]} { read_liberty $file }
  }
}

proc load_modes {modes} {
  foreach mode $modes {
    read_sdc -mode $mode constraints/l2dl_$mode.sdc
  }
  if {[info exists ::scenes_defined]} return
  set ::scenes_defined 1
  foreach mode $modes {
    foreach corner {SS TT FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
}

# Case analysis holds scan_en in both modes, so the timer gives its nets no
# slew and repair leaves them, though sign-off holds them to the limit. Repair
# runs with it lifted, and load_modes sets it again.
proc free_scan_enable {modes} {
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
}

# worst and total slack of every scene, into a file and the log
proc report_scenes {file} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend lines [format "%-9s setup %8.1f tns %10.1f hold %8.1f tns %10.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
