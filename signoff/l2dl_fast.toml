include = ["signoff/l2dl_fast.limits.toml", "signoff/common.toml"]
design = "designs/l2dl_fast.json"

# The func mode's CORE_PERIOD_PS is the level's core period, stated here
# alone: the constraints and the flow read it.
[[mode]]
name = "func"
sdc = ["constraints/l2dl_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/l2dl_shift.sdc"]

# Release 1.6 writes the placed-cell goal from its hold-cell aims before its
# first layout: run r45's 60,191 placed cells less its 1,934 hold cells,
# plus the aim of 1,014, plus 1% for the spread of the other cells between
# layouts. Release 1.7 moves it by the change of the synthesized netlist that
# its RTL brings (50,387 to 50,508 cells), since the goal counts those cells.
# Aim and allowance are not to be loosened.
[[goal]]
figure = "placed_cells"
max = 59994

[files]
synth = "build/l2dl_fast/synth/l2dl.v"
def = "build/l2dl_fast/final/l2dl.def"
gds = "build/l2dl_fast/final/l2dl.gds"
