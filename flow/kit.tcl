set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set build $::env(FLOW_BUILD)
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set_thread_count $::env(FLOW_THREADS)
source $::env(LAYOUT_HOOKS)

# views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $kit/lef/$macro.lef
}

foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*]
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and latches and delay cells are placed by script only.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* HB* *xp33_* TAPCELL* FILLER* DECAP*}
