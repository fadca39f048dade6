{
  "top": "l2dl",
  "files": ["rtl/l2dl_pkg.sv", "rtl/lib/*.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "l2dl_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/l2dl_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "sim/fakeram_256x64.v"},
    {"name": "fakeregfile_128x64", "model": "sim/fakeregfile_128x64.v"},
    {"name": "fakeregfile_64x64", "model": "sim/fakeregfile_64x64.v"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/l2dl_func.sdc", "constraints/l2dl_shift.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
