{
  "top": "ssu_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "noc_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "noc_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ssu_tb",
    "files": ["model/ssu_model.sv", "tb/ssu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=limits",
      "+test=contexts",
      "+test=axi",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=both_resets",
      "+test=long_rows",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssu_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x64", "ssu_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/ssu_top.func.sdc"]},
  "goal": {"figure": "bench_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
