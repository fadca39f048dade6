include = ["signoff/l2dl_dual.limits.toml", "signoff/common.toml"]
design = "designs/l2dl_dual.json"

[files]
synth = "build/l2dl_dual/synth/l2dl.v"
def = "build/l2dl_dual/final/l2dl.def"
gds = "build/l2dl_dual/final/l2dl.gds"

# outline frozen at the first layout: 336.96 x 84.24 um, 4:1, 52.35% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28386
