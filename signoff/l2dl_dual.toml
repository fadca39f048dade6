include = ["signoff/l2dl_dual.limits.toml", "signoff/common.toml"]
design = "designs/l2dl_dual.json"


# The func mode's CORE_PERIOD_PS is the level's core period, stated here
# alone: the constraints and the flow read it.
[[mode]]
name = "func"
sdc = ["constraints/l2dl_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/l2dl_shift.sdc"]

# Release 1.6 writes the placed-cell goal from its hold-cell aims before its
# first layout: run r45's 70,392 placed cells less its 2,481 hold cells,
# plus the aim of 1,208, plus 1% for the spread of the other cells between
# layouts. Release 1.7 moves it by the change of the synthesized netlist that
# its RTL brings (59,799 to 59,706 cells), since the goal counts those cells.
# Aim and allowance are not to be loosened.
[[goal]]
figure = "placed_cells"
max = 69730

[files]
synth = "build/l2dl_dual/synth/l2dl.v"
def = "build/l2dl_dual/final/l2dl.def"
gds = "build/l2dl_dual/final/l2dl.gds"

