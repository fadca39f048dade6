# clocks
# The core period is the level's own (1176 ps for l2dl and l2dl_dual, 1000 ps
# for l2dl_fast). Each level's sign-off configuration states it once, as the
# mode variable CORE_PERIOD_PS, and the flow reads it from there.
set core_period $::env(CORE_PERIOD_PS)
# The asynchronous resets keep one bound at every level, so that hresetn to
# the AHB outputs keeps 176 ps after their 1000 ps output delay.
set reset_bound 1176
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk}]

source constraints/grade.tcl

# test ports idle in functional operation
set_case_analysis 0 [get_ports scan_mode]
# shift enable low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# stream slave
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 530 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 530 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# axi write master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$core -max 590 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 590 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# ahb-lite slave and interrupt
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan paths
# Scan inputs of the flops are read only while scan_en is high, and the shift mode times them.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# scan ports, a fifth of l2dl's core period as in shift
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 235 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 235 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# asynchronous resets
# core_rst_n is asserted at any time and released through reset_sync, so it is bounded by the reset bound, one core period of l2dl.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is asserted at any time and released through reset_sync, so it is bounded by the reset bound, one core period of l2dl.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no hold relation to either clock.
set_false_path -hold -from [get_ports hresetn]

# register crossing, hclk to core
set bridge_request [get_cells {u_ahb_bridge.xreq*}]
set bridge_words [get_cells {u_ahb_bridge.xaddr* u_ahb_bridge.xwrite* u_ahb_bridge.xwdata*}]
# The request enters sync_2ff in regs, so only its delay to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from $bridge_request -to [get_clocks core_clk]
# The request is asynchronous to the core clock, so hold has no meaning on it.
set_false_path -hold -from $bridge_request -to [get_clocks core_clk]
# The held words are stable while the synchronized request is high, so they need only arrive within one core period.
set_max_delay $core_period -ignore_clock_latency -from $bridge_words -to [get_clocks core_clk]
# The held words do not change while the core samples them.
set_false_path -hold -from $bridge_words -to [get_clocks core_clk]

# register crossing, core to hclk
set core_flags [get_cells {u_regs.xack* u_regs.core_active* u_regs.irq_level* u_core_reset_sync.stage2_n*}]
set core_words [get_cells {u_regs.xerr* u_regs.xrdata*}]
# Acknowledge, core status and interrupt level enter sync_2ff in the bridge, bounded by one core period. The core status is gated by the core reset synchronizer's output, whose last stage is bounded with them.
set_max_delay $core_period -ignore_clock_latency -from $core_flags -to [get_clocks hclk]
# These flags are asynchronous to hclk, so hold has no meaning on them.
set_false_path -hold -from $core_flags -to [get_clocks hclk]
# Read data and error are held while the synchronized acknowledge is high, bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from $core_words -to [get_clocks hclk]
# The held answer does not change while the bridge samples it.
set_false_path -hold -from $core_words -to [get_clocks hclk]
