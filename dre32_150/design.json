{
  "top": "dre32_150",
  "files": [
    "rtl/*.sv",
    "dre32_150/dre32_150.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_pix",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dre_tb",
    "files": [
      "tb/dre_tb.sv",
      "tb/dre_reg_monitor.sv",
      "tb/dre_result_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=reset_cfg",
      "+test=reset_min",
      "+test=skip",
      "+test=disable",
      "+test=review",
      "+test=change",
      "+test=frame_errors",
      "+test=races"
    ],
    "defines": [
      "BENCH_DUT=dre32_150",
      "BENCH_WINDOWS=32"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dre_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/dre32_150_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
