{
  "top": "jinjar_ppp",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jinjar_ppp_tb",
    "files": [
      "tb/jinjar_ppp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=staggered",
      "+test=resets",
      "+test=bist",
      "+test=throttle",
      "+test=tag_errors",
      "+test=short_pulses",
      "+test=saturation",
      "+test=registers",
      "+test=single_parity",
      "+test=late_tag_error",
      "+test=quick_sync"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jinjar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ppp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jinjar_ppp/config.mk",
    "sdc": [
      "constraints/jinjar_ppp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dump_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
