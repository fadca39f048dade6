lassign $argv out_dir sdc_file threads source_list purpose
file mkdir $out_dir
set_thread_count $threads

# libraries, LVT first so it gives the flops and clock gates
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
# SLVT logic only, so the flops stay LVT
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*]
}
# macros last, since the first library sets the units
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops, latches and delay cells come later in the flow.
# The xp33 cells cannot drive a data net within 120 ps.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* HB* *xp33_*}

# sources, in the order of the level's design description
set file [open $source_list]
set sources [read $file]
close $file
read_rtl -top l2dl {*}$sources

# registers as written, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {core_rst_n hresetn}

# A count by unit needs the units kept apart. The constraints then miss their
# flat names, so that build is for the count alone.
if {$purpose eq "units"} {
  set_keep_hierarchy {ingress tb_buffer hdr_walker desc_ram aes_ctr snow3g cipher_ctl xor_align desc_writer egress regs ahb_bridge}
  synthesize -period $env(CORE_PERIOD_PS)
  report_cell_usage > $out_dir/units.txt
  exit 0
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/l2dl.v
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
