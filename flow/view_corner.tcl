set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set cell $::env(HANDOFF_CELL)
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set_thread_count $::env(FLOW_THREADS)

# the layout, or the hand-off netlist where TIMED_NETLIST names one
if {[info exists ::env(TIMED_NETLIST)]} {
  foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $kit/lef/$lef.lef
  }
  foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
  }
} else {
  read_db $build/final/l2dl.odb
}

# One corner's libraries alone. With several loaded, the timer mixes their
# delays in a model and in the clock arrivals.
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_2*.lib*]
}

# The clock gate's arcs carry a condition under which the timer passes no
# clock edge once ENA or SE is held at 1, as in shift. The sessions read a
# copy of the SEQ library without it, so the gated registers stay timed as
# in sign-off.
set source [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_2*.lib]
set copy $build/views/liberty/[file tail $source]
file mkdir [file dirname $copy]
set channel [open $source]
set text [read $channel]
close $channel
set text [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
set channel [open $copy.[pid] w]
puts -nonewline $channel $text
close $channel
file rename -force $copy.[pid] $copy
read_liberty $copy
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${corner}_nldm_2*.lib*]
}
# the macros have a typical view alone, which the grade derates
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

if {[info exists ::env(TIMED_NETLIST)]} {
  read_verilog $::env(TIMED_NETLIST)
  link_design $cell
}
