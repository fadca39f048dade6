source flow/view_corner.tcl

file mkdir $build/views

# abstract, with the slow session alone
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/l2dl_full.lef

  # M8 is blocked where the block's straps lie, and M9 only by its supply
  # pins, so the top can route over the block on both. Implant layers are
  # no routing layers and are dropped.
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
  }
  if {[[ord::get_db_tech] getDbUnitsPerMicron] != 1000} { error "straps are written in microns of 1000 units" }

  set channel [open $build/views/l2dl_full.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set inside 0
  set layer ""
  set renamed 0
  set block [[ord::get_db_block] getName]
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} { set inside 1 }
    if {$inside && $words eq "END"} {
      lappend kept "    LAYER M8 ;" {*}$straps
      set inside 0
    }
    if {$inside && [regexp {^LAYER (\S+) ;} $words -> layer]} {}
    if {$inside && $layer ni {"" M1 M2 M3 M4 M5 M6 M7}} continue

    # the macro takes the cell's name
    if {[regexp "^(MACRO|END|FOREIGN) ${block}( |\$)" $words -> head]} {
      set line [regsub "$head $block" $line "$head $cell"]
      incr renamed
    }
    lappend kept $line
  }
  if {$renamed != 3} { error "$renamed of MACRO, FOREIGN and END $block found in the abstract" }
  set channel [open $build/views/$cell.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

# timing model of the func mode at this corner, from constraints whose
# clock ports have no driver
set ::clock_tree_built 1
read_spef $build/final/l2dl.spef
read_sdc $build/views/l2dl_func_model.sdc
read_spef $build/final/l2dl.spef
write_timing_model -library_name ${cell}_[string tolower $corner] -cell_name $cell $build/views/${cell}_$corner.lib
