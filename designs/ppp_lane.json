{
  "top": "ppp_lane",
  "files": [
    "rtl/common/ppp_sram_sp.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jinjar_ppp_tb",
    "files": [
      "rtl/common/ppp_sram_2p.sv",
      "rtl/common/ppp_clock_gate.sv",
      "rtl/common/ppp_sync.sv",
      "rtl/common/ppp_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/jinjar_ppp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
      "+test=single_parity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jinjar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ppp_lane/config.mk",
    "sdc": [
      "constraints/ppp_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
