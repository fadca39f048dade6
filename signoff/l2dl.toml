include = ["signoff/l2dl.limits.toml", "signoff/common.toml"]
design = "design.json"

# The func mode's CORE_PERIOD_PS is the level's core period, stated here
# alone: the constraints and the flow read it.
[[mode]]
name = "func"
sdc = ["constraints/l2dl_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/l2dl_shift.sdc"]

[files]
synth = "build/synth/l2dl.v"
def = "build/final/l2dl.def"
gds = "build/final/l2dl.gds"

# Release 1.2 recovery goals, written from the baseline run r27 (the folded
# RTL through the release 1.1 flow unchanged: 67,078 placed cells, 101.81 mW)
# before the first recovery run, and not to be loosened. The cell goal rose
# by the 884 spare cells of release 1.5 to 61,884. Release 1.6 writes it from
# its hold-cell aims before its first layout: run r45's 60,535 placed cells
# less its 1,773 hold cells, plus the aim of 1,016, plus 1% for the spread of
# the other cells between layouts. Release 1.7 moves it by the change of the
# synthesized netlist that its RTL brings (50,545 to 50,653 cells), since
# the goal counts those cells; aim and allowance are unchanged.
[[goal]]
figure = "placed_cells"
max = 60491

# 90% of the baseline's workload power, on the same workload
[[goal]]
figure = "power_mw"
max = 91.63
