{
  "top": "l2dl",
  "files": [
    "rtl/config/l2dl_config.sv",
    "rtl/l2dl_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/aes_ctr.sv",
    "rtl/aes_key_round.sv",
    "rtl/aes_round.sv",
    "rtl/aes_sbox.sv",
    "rtl/ahb_bridge.sv",
    "rtl/cipher_ctl.sv",
    "rtl/count_window.sv",
    "rtl/desc_ram.sv",
    "rtl/desc_writer.sv",
    "rtl/descriptor_fifo.sv",
    "rtl/egress.sv",
    "rtl/hdr_walker.sv",
    "rtl/ingress.sv",
    "rtl/l2dl.sv",
    "rtl/mac_step.sv",
    "rtl/regs.sv",
    "rtl/sdu_decode.sv",
    "rtl/snow3g.sv",
    "rtl/snow3g_fsm.sv",
    "rtl/snow3g_sq.sv",
    "rtl/tb_buffer.sv",
    "rtl/xor_align.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2dl_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/ahb_master.sv",
      "tb/stream_source.sv",
      "tb/l2dl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=snow +then=mix1",
      "+test=sdap +then=errors",
      "+test=control +then=dense +hclk_start_ns=500",
      "+test=bounds +then=keys",
      "+test=ringfull +then=ringclip",
      "+test=rekey +then=keyload +watchdog_ns=400000",
      "+test=mix1 +stall +seed=1 +chain=stopped_hclk_reset,stopped_hclk_write",
      "+test=mix2 +axi_error +seed=2",
      "+test=core_reset +chain=clock_stop,stopped_core_reset",
      "+test=hclk_reset +chain=bridge_states,abandoned",
      "+test=short_reset +chain=pulse_phases +hclk_period_ns=4 +pulse_hclk_ns=6,10 +watchdog_ns=1000000"
    ],
    "seconds": 20
  },
  "spec": "doc/plan.rst",
  "model": "model/l2dl_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/l2dl_func.sdc",
      "constraints/l2dl_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
