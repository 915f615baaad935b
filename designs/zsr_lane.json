{
  "top": "zsr_lane",
  "files": [
    "rtl/common/*.v",
    "rtl/lane/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zsr_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/stream/*.v",
      "rtl/top/*.v",
      "tb/zsr_tb_*.sv",
      "tb/zsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors", "tests/cases"
    ],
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
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zsr_format.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zsr_lane/config.mk",
    "sdc": [
      "constraints/zsr_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_save_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
