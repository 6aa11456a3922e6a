{
  "top": "bude_chn",
  "files": [
    "build/drain/src/rtl/chn_clkgate.sv",
    "build/drain/src/rtl/chn_clkmux.sv",
    "build/drain/src/rtl/chn_sync.sv",
    "build/drain/src/rtl/chn_rstsync.sv",
    "build/drain/src/rtl/chn_sram_256x32.sv",
    "build/drain/src/rtl/chn_sram_256x64.sv",
    "build/drain/src/rtl/chn_apb.sv",
    "build/drain/src/rtl/chn_regs.sv",
    "build/drain/src/rtl/chn_mbist.sv",
    "build/drain/src/rtl/chn_axis_in.sv",
    "build/drain/src/rtl/chn_router.sv",
    "build/drain/src/rtl/chn_sched.sv",
    "build/drain/src/rtl/chn_window.sv",
    "build/drain/src/rtl/chn_lane.sv",
    "build/drain/src/rtl/chn_rndsat.sv",
    "build/drain/src/rtl/bude_chn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bude_chn_tb",
    "files": [
      "build/drain/src/tb/bude_chn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/drain/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=masks",
      "+test=random +seed=1",
      "+test=backpressure",
      "+test=extremes",
      "+test=config",
      "+test=resets",
      "+test=apbreset",
      "+test=disable"
    ],
    "defines": [
      "CASES_DIR=\"build/drain/src/tests/cases/\""
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/drain/src/model/chn_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/bude_chn_f160_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
