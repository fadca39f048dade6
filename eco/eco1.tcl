source flow/kit.tcl
source flow/settings.tcl
source flow/scenes.tcl

read_db $build/final/l2dl.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
load_modes {func shift}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foretell_extraction $kit/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -] -clock [join $grade_clock_layers -]
set out $build/eco1/final
file mkdir $out

# The router follows every change from here on and routes only what changed.
global_route -start_incremental

# registers of the bridge and the reset synchronizers, by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} continue
  if {[string match {u_ahb_bridge.*$*} $name] || [string match {u_hclk_reset_sync.*$*} $name] ||
      [string match {u_regs.settle_count*$*} $name] || [string match {u_regs.core_active$*} $name] ||
      [string match {u_regs.rst_q$*} $name]} {
    dict set registers [string map {\\ {}} [lindex [split $name \$] 0]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco1: no register $name" }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
  return $net
}

# an input port's net behind its input buffer, or the port's own net where
# the port has none (scan_mode, held by case analysis)
proc port_input {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} { return [pin_net $buffer Y] }
  }
  foreach pin $loads {
    if {[string match BUF* [[[$pin getInst] getMaster] getName]]} { error "eco1: $name has a buffer beside other loads" }
  }
  return $net
}

set added {}
set touched {}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

proc add_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
  }
  lappend ::added $inst
  return $inst
}

# A gate goes in front of a register's D pin: the old next state feeds its A
# input and its output becomes the new next state.
proc gate_next_state {flop master name connections} {
  set pin [$flop findITerm D]
  set old [$pin getNet]
  set new [add_net ${name}_next]
  $pin disconnect
  $pin connect $new
  return [add_cell $master $name [concat [list A $old Y $new] $connections]]
}

# nets that the change reads
set hclk_sync_leaf [pin_net [register u_hclk_reset_sync.stage1_n] CLK]
set core_reset_port [port_input core_rst_n]
set scan_mode_net [port_input scan_mode]
set bridge_leaf [pin_net [register {u_ahb_bridge.state[0]}] CLK]
set active_not [pin_net [register {u_ahb_bridge.u_core_sync.q[1]}] QN]
set ack_not [pin_net [register {u_ahb_bridge.u_core_sync.q[2]}] QN]
set reset_not [pin_net [register u_ahb_bridge.rst_q] QN]
set state0_not [pin_net [register {u_ahb_bridge.state[0]}] QN]
set state1_not [pin_net [register {u_ahb_bridge.state[1]}] QN]
foreach net [list $hclk_sync_leaf $bridge_leaf] {
  if {[$net getSigType] ne "CLOCK"} { error "eco1: [$net getName] is no clock net" }
}
# Readers of active_sync, found through the buffers behind its flop. A scan
# input stays on its net, so the chain through this flop is unchanged.
proc logic_readers {net} {
  set readers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [[$pin getMTerm] getName] eq "SI"} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set readers [concat $readers [logic_readers [pin_net $inst Y]]]
    } else {
      lappend readers $pin
    }
  }
  return $readers
}

set readers [logic_readers $active_not]
if {[llength $readers] == 0} { error "eco1: active_sync has no reader" }

puts "eco1: synchronizer on [$hclk_sync_leaf getName], bridge register on [$bridge_leaf getName]"
puts "eco1: core_rst_n from [$core_reset_port getName], scan_mode from [$scan_mode_net getName]"

# core reset synchronizer in the hclk domain, as reset_sync is built
set tie_set [add_net u_core_reset_hclk_sync.tie_set]
set tie_data [add_net u_core_reset_hclk_sync.tie_data]
set stage1_n [add_net u_core_reset_hclk_sync.stage1_n_q]
set stage1 [add_net u_core_reset_hclk_sync.stage1_n]
set stage2_n [add_net u_core_reset_hclk_sync.stage2_n_q]
set stage2 [add_net u_core_reset_hclk_sync.stage2_n]
set scan_mode_n [add_net u_core_reset_hclk_sync.scan_mode_n]
set core_sync_n [add_net core_rst_hclk_sync_n]
add_cell TIEHIx1_ASAP7_75t_L {u_core_reset_hclk_sync.set_tie} [list H $tie_set]
add_cell TIEHIx1_ASAP7_75t_L {u_core_reset_hclk_sync.data_tie} [list H $tie_data]
add_cell DFFASRHQNx1_ASAP7_75t_L {u_core_reset_hclk_sync.stage1_n$_DFF_PN0_} \
  [list CLK $hclk_sync_leaf D $tie_data RESETN $core_reset_port SETN $tie_set QN $stage1_n]
add_cell INVxp67_ASAP7_75t_L {u_core_reset_hclk_sync.stage1_inverter} [list A $stage1_n Y $stage1]
add_cell DFFASRHQNx1_ASAP7_75t_L {u_core_reset_hclk_sync.stage2_n$_DFF_PN0_} \
  [list CLK $hclk_sync_leaf D $stage1 RESETN $core_reset_port SETN $tie_set QN $stage2_n]
add_cell INVxp67_ASAP7_75t_L {u_core_reset_hclk_sync.stage2_inverter} [list A $stage2_n Y $stage2]
add_cell INVx1_ASAP7_75t_L {u_core_reset_hclk_sync.u_scan_mode_inverter} [list A $scan_mode_net Y $scan_mode_n]
add_cell AO22x1_ASAP7_75t_L {u_core_reset_hclk_sync.u_bypass} \
  [list A1 $scan_mode_net A2 $core_reset_port B1 $scan_mode_n B2 $stage2 Y $core_sync_n]
set sync_cells $added

# registered copy in the bridge and the core's readiness
set core_reset [add_net u_ahb_bridge.core_reset]
set core_reset_q_n [add_net u_ahb_bridge.core_reset_q_n]
set core_reset_q [add_net u_ahb_bridge.core_reset_q]
set not_ready [add_net u_ahb_bridge.core_not_ready]
set ready [add_net u_ahb_bridge.core_ready]
add_cell INVxp67_ASAP7_75t_L {u_ahb_bridge.core_reset_inverter} [list A $core_sync_n Y $core_reset]
add_cell DFFHQNx1_ASAP7_75t_L {u_ahb_bridge.core_reset_q$_DFF_P_} \
  [list CLK $bridge_leaf D $core_reset QN $core_reset_q_n]
add_cell INVxp67_ASAP7_75t_L {u_ahb_bridge.core_reset_q_inverter} [list A $core_reset_q_n Y $core_reset_q]
add_cell NOR2xp33_ASAP7_75t_L {u_ahb_bridge.core_ready_gate} [list A $active_not B $core_reset_q Y $ready]

# Every reader of active_sync takes core_ready instead: the start condition
# and the error for a fresh transfer in IDLE.
foreach pin $readers {
  lappend touched [$pin getNet]
  $pin disconnect
  $pin connect $not_ready
  puts "eco1: [[$pin getInst] getName]/[[$pin getMTerm] getName] reads core_not_ready"
}
add_cell OR2x2_ASAP7_75t_L {u_ahb_bridge.core_not_ready_gate} [list A $active_not B $core_reset_q Y $not_ready]

# settle count, settled and the request clear while the core is not ready
foreach name {{u_ahb_bridge.settle_count[0]} {u_ahb_bridge.settle_count[1]} u_ahb_bridge.settled u_ahb_bridge.xreq} {
  set gate [string map {\[ _ \] {}} $name]_ready_gate
  gate_next_state [register $name] AND2x2_ASAP7_75t_L $gate [list B $ready]
}

# ACCESS with no answer and the core not ready goes to ERROR with the error
# flag: state from 01 to 10, response_error to 1.
set access_wait_n [add_net u_ahb_bridge.access_wait_n]
set access_drop [add_net u_ahb_bridge.access_drop]
add_cell NAND4xp25_ASAP7_75t_L {u_ahb_bridge.access_wait_gate} \
  [list A $reset_not B $state1_not C $ack_not D $not_ready Y $access_wait_n]
add_cell NOR2xp33_ASAP7_75t_L {u_ahb_bridge.access_drop_gate} [list A $access_wait_n B $state0_not Y $access_drop]
gate_next_state [register {u_ahb_bridge.state[1]}] OR2x2_ASAP7_75t_L {u_ahb_bridge.state_1_drop_gate} [list B $access_drop]
gate_next_state [register u_ahb_bridge.response_error] OR2x2_ASAP7_75t_L {u_ahb_bridge.response_error_drop_gate} [list B $access_drop]
set state0 [register {u_ahb_bridge.state[0]}]
set state0_pin [$state0 findITerm D]
set state0_next [$state0_pin getNet]
set state0_new [add_net {u_ahb_bridge.state_0_drop_gate_next}]
$state0_pin disconnect
$state0_pin connect $state0_new
add_cell OA21x2_ASAP7_75t_L {u_ahb_bridge.state_0_drop_gate} \
  [list A1 $access_wait_n A2 $state0_not B $state0_next Y $state0_new]
lappend touched $state0_next
set bridge_cells [lrange $added [llength $sync_cells] end]

# The register file's quiet count grows from 8 to 32 cycles: two more count
# bits, and core_active waits for them too.
set count_not {}
foreach bit {0 1 2} {
  lappend count_not [pin_net [register "u_regs.settle_count\[$bit\]"] QN]
}
set active [register u_regs.core_active]
set active_n [pin_net $active QN]
set core_reset_n [pin_net [register u_regs.rst_q] QN]
set count_leaf [pin_net [register {u_regs.settle_count[0]}] CLK]
set low_full [add_net u_regs.settle_count_low_full]
set step_n [add_net u_regs.settle_count_carry_n]
set step_high [add_net u_regs.settle_count_carry_high]
set bit3_n [add_net {u_regs.settle_count_3_n}]
set bit4_n [add_net {u_regs.settle_count_4_n}]
set bit3_sum [add_net u_regs.settle_count_3_sum]
set bit4_sum [add_net u_regs.settle_count_4_sum]
set bit3_next [add_net u_regs.settle_count_3_next]
set bit4_next [add_net u_regs.settle_count_4_next]
set count_done [add_net u_regs.settle_count_done]
add_cell NOR3xp33_ASAP7_75t_L {u_regs.settle_count_low_gate} \
  [list A [lindex $count_not 0] B [lindex $count_not 1] C [lindex $count_not 2] Y $low_full]
add_cell NAND2xp5_ASAP7_75t_L {u_regs.settle_count_carry_gate} [list A $low_full B $active_n Y $step_n]
add_cell XOR2xp5_ASAP7_75t_L {u_regs.settle_count_3_sum_gate} [list A $bit3_n B $step_n Y $bit3_sum]
add_cell AND2x2_ASAP7_75t_L {u_regs.settle_count_3_reset_gate} [list A $bit3_sum B $core_reset_n Y $bit3_next]
# The flops keep the netlist's escaped brackets, since a DEF reader takes a
# bare one for a bus bit.
add_cell DFFHQNx1_ASAP7_75t_L {u_regs.settle_count\[3\]$_SDFFE_PP0P_} [list CLK $count_leaf D $bit3_next QN $bit3_n]
add_cell NOR2xp33_ASAP7_75t_L {u_regs.settle_count_high_carry_gate} [list A $step_n B $bit3_n Y $step_high]
add_cell XNOR2xp5_ASAP7_75t_L {u_regs.settle_count_4_sum_gate} [list A $bit4_n B $step_high Y $bit4_sum]
add_cell AND2x2_ASAP7_75t_L {u_regs.settle_count_4_reset_gate} [list A $bit4_sum B $core_reset_n Y $bit4_next]
add_cell DFFHQNx1_ASAP7_75t_L {u_regs.settle_count\[4\]$_SDFFE_PP0P_} [list CLK $count_leaf D $bit4_next QN $bit4_n]
add_cell OAI21xp5_ASAP7_75t_L {u_regs.settle_count_done_gate} [list A1 $bit3_n A2 $bit4_n B $active_n Y $count_done]
gate_next_state $active AND2x2_ASAP7_75t_L {u_regs.core_active_wait_gate} [list B $count_done]
set regs_cells [lrange $added [expr {[llength $sync_cells] + [llength $bridge_cells]}] end]
puts "eco1: [llength $added] cells added"

# New cells start beside the cells they join, the synchronizer beside the
# one for hresetn, the bridge's logic among its state registers and the count
# bits beside the others.
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set sync_centre [centre [list [register u_hclk_reset_sync.stage1_n] [register u_hclk_reset_sync.stage2_n]]]
set bridge_centre [centre [lmap name {{u_ahb_bridge.state[0]} {u_ahb_bridge.state[1]} u_ahb_bridge.response_error
  u_ahb_bridge.xreq u_ahb_bridge.settled} {register $name}]]
set regs_centre [centre [lmap bit {0 1 2} {register "u_regs.settle_count\[$bit\]"}]]
foreach inst $added {
  if {[lsearch -exact $sync_cells $inst] >= 0} {
    lassign $sync_centre x y
  } elseif {[lsearch -exact $regs_cells $inst] >= 0} {
    lassign $regs_centre x y
  } else {
    lassign $bridge_centre x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Fillers near each group make room. Every other cell is locked, so
# legalization moves only the new ones.
set dbu [$block getDefUnits]
set reach_x [expr {6 * $dbu}]
set reach_y [expr {3 * $dbu / 2}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach group [list $sync_centre $bridge_centre $regs_centre] {
    lassign $group x y
    if {abs([$box xMin] - $x) < $reach_x && abs([$box yMin] - $y) < $reach_y} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "eco1: $removed fillers removed"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  puts "eco1: [$inst getName] at [$inst getLocation]"
}

# fill again, then route the changed nets
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
set clock_nets {}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
keep_net_layers $clock_nets $leaf_layers
puts "eco1: [llength $touched] nets to route, clock nets $clock_nets"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -top_routing_layer [lindex $signal_layers 1] -output_drc $out/route_drc.rpt
check_antennas
check_routes
drt::check_drc -output_file $out/drc.rpt

write_db $out/l2dl.odb
write_def $out/l2dl.def
write_verilog $out/l2dl.v
set channel [open $out/changes.txt w]
foreach inst $added { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
foreach net $touched { puts $channel "routed [$net getName]" }
close $channel

# timing of the changed layout on its extracted wires
extract_parasitics -for_timing
report_scenes $out/slack.txt
report_checks -path_delay max -through [get_nets {u_ahb_bridge.core_ready u_ahb_bridge.core_not_ready}] -digits 1 > $out/timing.txt
report_checks -path_delay min -to [get_cells {u_core_reset_hclk_sync.* u_ahb_bridge.core_reset_q*}] -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -violators > $out/limits.txt

read_sdc constraints/l2dl_func.sdc
extract_parasitics
write_spef $out/l2dl.spef
report_design_area
