{
  "top": "ssu_lane",
  "files": ["rtl/common/ssu_clock_gate.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ssu_tb",
    "files": ["rtl/common/ssu_sync.sv", "rtl/top/*.sv", "model/ssu_model.sv", "tb/ssu_tb.sv"],
    "instance": "dut.u_lane0",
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
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/ssu_lane.func.sdc"]},
  "goal": {"figure": "bench_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
