# macros, scan, crossings and allowances of every level; the modes are in each
# level's configuration, since the func mode carries the level's core period

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement, and both scan controls are low in functional operation"

# resets
# core_rst_n also enters the hclk domain, for the bridge's own view of the
# core reset.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_hclk_sync.*"]
modes = ["func"]
reason = "asserted at any time and released through reset_sync u_core_reset_hclk_sync in the hclk domain, whose output the bridge registers once (core_reset_q), so that a transfer waiting on the core ends with ERROR even while core_clk is stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted at any time and released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses reset_sync, and the tester holds both resets steady through shift"

# register crossing, hclk to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.xreq*"]
reason = "four-phase request into sync_2ff in regs"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.xaddr*", "u_ahb_bridge.xwrite*", "u_ahb_bridge.xwdata*"]
reason = "held by the bridge from before the request rises until the acknowledge falls, and sampled behind the synchronized request"

# register crossing, core to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xack*", "u_regs.core_active*", "u_regs.irq_level*"]
reason = "acknowledge, core status and interrupt level into sync_2ff in the bridge"

# core_active leaves the register file gated by the core reset synchronizer's
# output, so that it falls with the port while core_clk is stopped.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_n"]
to = ["u_ahb_bridge.u_core_sync.*"]
reason = "the core reset synchronizer's last stage gates core_active into sync_2ff in the bridge; both are core_clk flops, and the gate's output falls when either falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata*", "u_regs.xerr*"]
reason = "loaded with the acknowledge and held until the request falls, sampled behind the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the hclk head of chain 0 and its core flops"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot"]
reason = "egress writes whole 16-byte beats in incrementing bursts of at most 16 beats as normal non-cacheable bufferable, unprivileged secure data, so these address, length and attribute bits are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "m_axi_bresp[0]"]
reason = "the registers are whole 32-bit words, htrans[1] alone tells a transfer from IDLE and BUSY, and bresp[1] alone tells an error from OKAY and EXOKAY"

# functional ports while the chains shift, held to their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]

# scan ports in functional operation, a fifth of the period as in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]
