# clocks
# The tester drives both clock ports from one 100 MHz shift clock, so they are timed together here.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk}]

source constraints/grade.tcl

# test mode, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# shift, every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# tester
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]
# chain 0 starts with the hclk flops
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 2000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports, held at their functional budgets
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$core -max 530 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 530 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]
set_input_delay {*}$core -max 590 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 590 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# register crossing, hclk to core
# the synthesized netlist has no scan flops yet
set core_scan_flops [get_cells -filter "ref_name =~ SDFHx*" [all_registers -clock core_clk -edge_triggered]]
if {[llength $core_scan_flops] > 0} {
  # With scan_en held high every scan flop loads SI. The library gives the hold
  # arcs of an SDFHx D pin only under SE low (when "!SE"), which the timer does
  # not apply, so hold from hclk to those D pins is not checked in shift. SI,
  # SE, the lockup latch and the macro pins keep their hold checks.
  set_false_path -hold -from [get_clocks hclk] -to [get_pins -of_objects $core_scan_flops -filter "lib_pin_name == D"]
}

# asynchronous resets
# In test mode core_rst_n reaches the registered resets past the synchronizer, bounded by the reset bound, one core period of l2dl (1176 ps at every level).
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# The tester holds core_rst_n steady through shift, so it has no hold relation to the clocks.
set_false_path -hold -from [get_ports core_rst_n]
# In test mode hresetn reaches the registered resets past the synchronizer, bounded by the reset bound, one core period of l2dl (1176 ps at every level).
set_max_delay 1176 -ignore_clock_latency -from [get_ports hresetn]
# The tester holds hresetn steady through shift, so it has no hold relation to the clocks.
set_false_path -hold -from [get_ports hresetn]
