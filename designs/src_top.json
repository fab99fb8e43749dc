{
  "top": "src_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9009, "target_ns": 0.9009},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "src_tb",
    "timescale": "1ps/1ps",
    "files": ["tb/src_model.sv", "tb/src_stimulus.sv", "tb/src_driver_ring.sv", "tb/src_driver_stream.sv", "tb/src_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=sustained +then_early_event",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_ring +then_access",
      "+test=reset_both +then_pause +then_end_wait",
      "+test=bist +then_end_hold",
      "+test=bist_stuck +stuck_fakeram_256x128",
      "+test=review",
      "+test=random +then_rewrite +then_enable",
      "+test=adversarial +then_late_end +then_late_repeat",
      "+test=drain",
      "+test=drop_status +then_ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_2048x39", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "src_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/src_top/config.mk",
    "sdc": ["constraints/src_top_func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": 0.9009},
  "lineage": {"kind": "own", "documents": ["doc/interface.rst", "doc/plan.rst"]}
}
