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

[files]
synth = "build/l2dl_fast/synth/l2dl.v"
def = "build/l2dl_fast/final/l2dl.def"
gds = "build/l2dl_fast/final/l2dl.gds"
