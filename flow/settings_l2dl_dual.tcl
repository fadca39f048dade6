# floorplan
# The outline is frozen at 4:1 from the derivative's first synthesis, 7,457 um2
# of cells and 6,929 um2 of macros: 84.24 um high (39 rows of 2.16 um) gives
# 52.35% of the core, where the next row up would give 49.7%.
set die_height 84.24
set pin_script flow/pin_placement_l2dl_dual.tcl
