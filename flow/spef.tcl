# Hand-off parasitics of the final layout, by OpenROAD's extractor with the
# kit's extraction rules, as the sign-off command extracts them. The layout
# tool's own extraction, which the stages time with, read about 9% more wire
# capacitance than the sign-off's over the whole block (runs r27 and r29:
# 115.6 against 106.9 pF, and 114.2 against 104.5 pF), so that the exported
# constraints timed with it missed the sign-off slack by up to 10 ps. The
# layout tool's SPEF stays beside it as l2dl_layout.spef.
source flow/open_layout.tcl

# The technology LEF gives the cuts no resistance; the kit's settings for the
# layout tools do, in kilohms a cut.
set channel [open $kit/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final/l2dl.spef
