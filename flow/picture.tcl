source flow/open_layout.tcl

# um per pixel and file, overridden for the README's picture
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
set picture $build/$stage/l2dl.png
if {[info exists ::env(PICTURE_FILE)]} { set picture $::env(PICTURE_FILE) }

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
