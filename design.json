{
  "top": "zsr_top",
  "files": ["rtl/common/*.v", "rtl/lane/*.v", "rtl/stream/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "zsr_tb",
    "files": ["tb/zsr_tb_*.sv", "tb/zsr_tb.sv"],
    "inc": [],
    "data": ["tb/vectors", "tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=orders +part=alone",
      "+test=orders +part=together",
      "+test=dense",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=hazards",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=apb",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zsr_format.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "zsr_lane", "zsr_stream"],
  "platform": "asap7",
  "flow": {"config": "flow/zsr_top/config.mk", "sdc": ["constraints/zsr_top.sdc"]},
  "goal": {"figure": "bench_save_cycles_per_tile", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
