{
  "top": "cody_lss",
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
    "rtl/lss_part.v",
    "rtl/lss_sync.v",
    "rtl/lss_sram_256x256.v",
    "rtl/lss_bank.v",
    "rtl/lss_bank_arbiter.v",
    "rtl/lss_req_queue.v",
    "rtl/lss_xbar.v",
    "rtl/lss_tap_station.v",
    "rtl/lss_pix_station.v",
    "rtl/lss_station.v",
    "rtl/lss_csr.v",
    "rtl/lss_dispatch.v",
    "rtl/lss_refill.v",
    "rtl/lss_collect.v",
    "rtl/cody_lss.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "npu_w_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "prob_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cody_lss_tb",
    "files": [
      "tb/cody_lss_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_noc",
      "+test=reset_npu_prob",
      "+test=reset_min",
      "+test=stress",
      "+test=frames",
      "+test=outside",
      "+test=commit",
      "+test=errors",
      "+test=refill"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lss_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "lss_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cody_lss.flow.sdc"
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
