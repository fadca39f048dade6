set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $kit/lef/$macro.lef
}
read_def $build/$stage/l2dl.def

# um per pixel and file, overridden for the README's picture
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
set picture $build/$stage/l2dl.png
if {[info exists ::env(PICTURE_FILE)]} { set picture $::env(PICTURE_FILE) }

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
