# A stage's DEF in OpenROAD, which cannot read the layout tool's database:
# the kit's technology and cell LEFs and the macros' LEFs, then the DEF of
# the stage named by FLOW_STAGE (final when unset).
set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set stage final
if {[info exists ::env(FLOW_STAGE)]} { set stage $::env(FLOW_STAGE) }

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $kit/lef/$macro.lef
}
read_def $build/$stage/l2dl.def
