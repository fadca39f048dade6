# automotive grade over the installed kit

set grade_ocv 0.05
set grade_aging 0.03
set grade_net_ocv 0.05
set grade_typical_view 0.10

set grade_clock_transition 60
set grade_data_transition 120

set grade_clock_layers {M6 M7}
set grade_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# derates
set grade_late_cell [expr {1.0 + $grade_ocv + $grade_aging}]
set grade_late_net [expr {1.0 + $grade_net_ocv}]
set grade_early [expr {1.0 - $grade_ocv}]

set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -late -net_delay $grade_late_net
set_timing_derate -early -cell_delay $grade_early
set_timing_derate -early -net_delay $grade_early

# The late cell derate also lengthens the capture clock in hold checks, so it
# carries the 3% aging on capture-clock cells that hold asks for.

# The macros' Liberty is a typical view, so they get the extra margin on top.
foreach macro $grade_macros {
  set_timing_derate -late -cell_delay [expr {$grade_late_cell + $grade_typical_view}] [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay [expr {$grade_early - $grade_typical_view}] [get_lib_cells */$macro]
}

# transitions
set_max_transition $grade_data_transition [current_design]
set_max_transition -clock_path $grade_clock_transition [all_clocks]
set_max_transition -data_path $grade_data_transition [all_clocks]
