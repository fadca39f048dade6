set database $::env(SPARES_DB)
set dump $::env(SPARES_DUMP)
if {![file exists $database]} { error "spares: $database is missing" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "spares: $database holds no block" }

proc box {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc flag {value} {
  expr {$value ? 1 : 0}
}

set out [open $dump.part w]
set lines 0
puts $out "design [$block getName] [$block getDefUnits] [box [$block getDieArea]]"
incr lines

# cells but fillers, with their pins, then nets and ports
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  puts $out "cell [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] [flag [$inst isDoNotTouch]] [box [$inst getBBox]]"
  incr lines
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    incr lines
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $out "net [$net getName] [$net getSigType] [flag [$net isDoNotTouch]]"
  incr lines
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set shape [$bterm getBBox]
  puts $out "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}] [box $shape]"
  incr lines
}
foreach blockage [$block getBlockages] {
  puts $out "blockage [box [$blockage getBBox]]"
  incr lines
}

# a dump cut short has no end line
puts $out "end $lines"
close $out
file rename -force $dump.part $dump
puts "spares: $lines lines to $dump"
