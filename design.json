{
  "top": "tme",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_sync.sv",
    "rtl/tme_reset_sync.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_first_zero.sv",
    "rtl/tme_sram_64x256.sv",
    "rtl/tme_sram_128x64.sv",
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_ring.sv",
    "rtl/tme_tap.sv",
    "rtl/tme_mbist.sv",
    "rtl/tme_ingress.sv",
    "rtl/tme_post.sv",
    "rtl/tme_bind.sv",
    "rtl/tme_template.sv",
    "rtl/tme_counter.sv",
    "rtl/tme_address.sv",
    "rtl/tme_arrival.sv",
    "rtl/tme_complete.sv",
    "rtl/tme_egress.sv",
    "rtl/tme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tme_tb",
    "files": ["tb/tme_ref.sv", "tb/tme_score.sv", "tb/tme_stimulus.sv", "tb/tme_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_bank",
      "+test=binds",
      "+test=latency",
      "+test=matching",
      "+test=templates",
      "+test=backpressure",
      "+test=errors",
      "+test=resets",
      "+test=ring_tap",
      "+test=bist +stuck=u_arrival2:77:13:0",
      "+test=bist_fault +stuck=u_counter2:165:77:1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tme_ref.sv",
  "macros": ["fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tme_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
