{
  "top": "lss_part",
  "files": [
    "rtl/lss_clock_gate.v",
    "rtl/lss_rf_64x64.v",
    "rtl/lss_rf_128x64.v",
    "rtl/lss_exp2_table.v",
    "rtl/lss_warp.v",
    "rtl/lss_corr.v",
    "rtl/lss_blend.v",
    "rtl/lss_held.v",
    "rtl/lss_lane.v",
    "rtl/lss_pixel_buf.v",
    "rtl/lss_softmax.v",
    "rtl/lss_part.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "lss_part_tb",
    "files": [
      "tb/lss_part_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=frames",
      "+test=outside",
      "+test=crowd",
      "+test=order",
      "+test=rows",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lss_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lss_part.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
