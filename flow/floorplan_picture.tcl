source flow/open_layout.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Only registers, macros and the cells added for them keep their unit's name,
# because synthesis flattens the block and numbers the combinational cells,
# so only those are coloured. The highlight groups of the viewer have fixed
# colours, and the legend's colours are those of the chosen groups.
set units {
  u_ingress     0  #00ff00
  u_tb_buffer   1  #ffff00
  u_hdr_walker  2  #00ffff
  u_regs        12 #ffc0cb
  u_ahb_bridge  4  #ff0000
  u_cipher_ctl  7  #0000ff
  g_aes         8  #ffa500
  u_snow3g      10 #bfff00
  u_xor_align   6  #800080
  u_desc_ram    3  #ff00ff
  u_desc_writer 15 #40e0d0
  u_egress      13 #8b4513
  spare         11 #008080
}

# unit colours
foreach {unit group color} $units {
  set count [select -type Inst -name "${unit}*" -highlight $group]
  if {$count == 0} { error "floorplan picture: no instance of $unit" }
  puts "$unit $count"
}
gui::clear_selections

# cells and macros without wires, pins or fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# legend east of the die, north to south as the units lie west to east
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set line [expr {$height / ([llength $units] / 3 + 0.5)}]
set y [expr {$height - $line / 2}]
foreach {unit group color} $units {
  add_label -position [list [expr {$width + 3}] $y] -anchor "left center" -color $color -size 10 [regsub {^[ug]_} $unit {}]
  set y [expr {$y - $line}]
}

set picture $::env(PICTURE_FILE)
file delete $picture
save_image -area [list -1 -1 [expr {$width + 52}] [expr {$height + 1}]] -resolution 0.5 $picture

# the viewer only warns when it cannot write
if {![file exists $picture] || [file size $picture] == 0} { error "floorplan picture: $picture not written" }
