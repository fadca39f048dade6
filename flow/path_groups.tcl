source flow/kit.tcl
source flow/settings.tcl

# worst setup path of each group at SS, func mode, on a stage's layout: the
# placed and tree stages with placement parasitics, the final one with its
# extracted parasitics
set stage $::env(FLOW_STAGE)
set report $::env(PATHS_REPORT)
read_db $build/$stage/l2dl.odb
set block [ord::get_db_block]
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc constraints/l2dl_func.sdc
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {$stage eq "final"} {
    read_spef $build/final/l2dl.spef
  } else {
    estimate_parasitics -placement
  }
}

# registers of each unit, by the name that synthesis keeps
proc unit_registers {pattern} {
  get_cells -quiet -filter is_sequential $pattern
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]

set groups [list \
  "walker registers"       [list -to [unit_registers u_hdr_walker.*]] \
  "snow3g registers"       [list -to [unit_registers u_snow3g.*]] \
  "aes registers"          [list -to [unit_registers g_aes*]] \
  "cipher_ctl registers"   [list -to [unit_registers u_cipher_ctl.*]] \
  "xor_align registers"    [list -to [unit_registers u_xor_align.*]] \
  "tb_buffer registers"    [list -to [unit_registers u_tb_buffer.*]] \
  "desc_ram registers"     [list -to [unit_registers u_desc_ram.*]] \
  "desc_writer registers"  [list -to [unit_registers u_desc_writer.*]] \
  "egress registers"       [list -to [unit_registers u_egress.*]] \
  "ingress registers"      [list -to [unit_registers u_ingress.*]] \
  "regs registers"         [list -to [unit_registers u_regs.*]] \
  "bridge registers"       [list -to [unit_registers u_ahb_bridge.*]] \
  "macro reads"            [list -from [get_cells $macros]] \
  "macro writes"           [list -to [get_cells $macros]] \
  "m_axi_wready"           [list -from [get_ports m_axi_wready]] \
  "other axi inputs"       [list -from [get_ports {m_axi_awready m_axi_bresp[*] m_axi_bvalid}]] \
  "axi outputs"            [list -to [get_ports m_axi_*]] \
  "stream inputs"          [list -from [get_ports s_axis_*]] \
  "stream ready"           [list -to [get_ports s_axis_tready]] \
  "ahb inputs"             [list -from [get_ports ahb_*]] \
  "ahb outputs and irq"    [list -from [all_registers] -to [get_ports {ahb_* irq}]] \
  "hresetn to ahb and irq" [list -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp irq}]] \
  "core_rst_n"             [list -from [get_ports core_rst_n]] \
  "crossings into core"    [list -from [get_cells {u_ahb_bridge.x*}] -to [get_clocks core_clk]] \
  "crossings into hclk"    [list -from [get_cells {u_regs.xack* u_regs.core_active* u_regs.irq_level* u_regs.xerr* u_regs.xrdata* u_core_reset_sync.stage2_n*}] -to [get_clocks hclk]] \
]

set lines [list [format "%-24s %8s %6s %5s  %s" group slack levels slvt "start -> end"]]
foreach {name arguments} $groups {
  with_output_to_variable text { report_checks -path_delay max {*}$arguments -format full -digits 1 }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    lappend lines [format "%-24s %8s" $name "no path"]
    continue
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end

  # cells between the launch and the arrival line, the launching register included
  set cells {}
  set slvt 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+)\)} $line -> inst master]} {
      if {$inst ni $cells} {
        lappend cells $inst
        if {[string match *_SL $master]} { incr slvt }
      }
    }
  }
  lappend lines [format "%-24s %8.1f %6d %5d  %s -> %s" $name $slack [expr {max(0, [llength $cells] - 1)}] $slvt $start $end]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
