source flow/settings.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}

# one instance of each master, every input on a port of its own
set masters [lsort -unique [concat [dict values $spare_strip_island] [dict values $spare_column_island]]]
set ports {clk}
set body {}
set index 0
foreach master $masters {
  set cell [get_lib_cells */$master]
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    switch -- [get_property $pin direction] {
      input {
        if {[get_property $pin is_clock]} {
          lappend pins ".$name\(clk\)"
        } else {
          lappend ports in_${index}_$name
          lappend pins ".$name\(in_${index}_$name\)"
        }
      }
      output {
        lappend ports out_$index
        lappend pins ".$name\(out_$index\)"
      }
    }
  }
  append body "  $master cell_$index ([join $pins {, }]);\n"
  incr index
}
set file [file join $::env(SPARE_DRIVES_DIR) spare_drives.v]
set handle [open $file w]
puts $handle "module spare_drives ([join $ports {, }]);"
foreach port $ports {
  puts $handle "  [expr {[string match out_* $port] ? "output" : "input"}] $port;"
}
puts -nonewline $handle $body
puts $handle endmodule
close $handle
read_verilog $file
link_design spare_drives

# the estimate's signal wire and two input pins of about 0.75 fF
set length [expr {[info exists ::env(SPARE_NET_UM)] ? $::env(SPARE_NET_UM) : 20}]
set load [expr {$length * 0.173323 + 1.5}]
create_clock -period 1176 clk
set_input_transition 60 [all_inputs]
set_load $load [all_outputs]
puts [format "%s um net, load %.2f fF, input transition 60 ps" $length $load]
set worst 0
for {set index 0} {$index < [llength $masters]} {incr index} {
  set output [get_pins -of_objects [get_cells cell_$index] -filter "direction == output"]
  set slew [get_property $output slew_max]
  set worst [expr {max($worst, $slew)}]
  puts [format "%-22s %6.1f ps" [lindex $masters $index] $slew]
}
if {$worst > 120} { error "spare drives: $worst ps over the 120 ps limit" }
