{
  "top": "src_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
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
    "files": ["rtl/top/*.sv", "tb/src_model.sv", "tb/src_stimulus.sv", "tb/src_driver_ring.sv", "tb/src_driver_stream.sv", "tb/src_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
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
      "+test=drop_status +then_ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {
    "config": "flow/src_slice/config.mk",
    "sdc": ["constraints/src_slice_func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": 0.9009},
  "lineage": {"kind": "own", "documents": ["doc/interface.rst", "doc/plan.rst"]}
}
