kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the stated macro power at 850 MHz, scaled to 1 GHz
[power.macro_mw]
fakeram_256x64 = 4.71
fakeregfile_128x64 = 2.36
fakeregfile_64x64 = 2.36

[timing]
max_slew_ns = 0.120
max_delay_ns = 1.176

# functional mode: the 1 GHz speed grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# stream from the HARQ buffer
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# AXI4 write master
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# AHB-Lite slave and interrupt
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

# tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# one AES-CTR engine: 6,000 cycles with two engines, scaled by the count
[[goal]]
figure = "bench_block_cycles"
max = 12000

# the outline of l2dl, so that the top takes either grade
[[goal]]
figure = "die_area_um2"
min = 26948
max = 26949
