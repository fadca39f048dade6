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
# before the first recovery run, and not to be loosened. A third fewer cells
# added by the layout than in release 1.1 (66,722 placed, 50,558 synthesized).
# The cell goal was set for the function's cells, so it rises by exactly the
# 884 spare cells that release 1.5 places (flow/spares.tcl): 61,000 + 884.
[[goal]]
figure = "placed_cells"
max = 61884

# 90% of the baseline's workload power, on the same workload
[[goal]]
figure = "power_mw"
max = 91.63
