# floorplan
# The outline was sized at 4:1 and 52% from the derivative's first synthesis
# (7,457 um2 of cells and 6,929 um2 of macros) and is frozen there.
set die_height 86.4
set pin_script flow/pin_rules.tcl
