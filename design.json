{
  "top": "bude_chn",
  "files": [
    "rtl/chn_clkgate.sv",
    "rtl/chn_clkmux.sv",
    "rtl/chn_sync.sv",
    "rtl/chn_rstsync.sv",
    "rtl/chn_sram_256x32.sv",
    "rtl/chn_sram_256x64.sv",
    "rtl/chn_apb.sv",
    "rtl/chn_regs.sv",
    "rtl/chn_axis_in.sv",
    "rtl/chn_router.sv",
    "rtl/chn_sched.sv",
    "rtl/chn_window.sv",
    "rtl/chn_lane.sv",
    "rtl/chn_rndsat.sv",
    "rtl/bude_chn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bude_chn_tb",
    "files": ["tb/bude_chn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=masks",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=extremes",
      "+test=config",
      "+test=resets",
      "+test=apbreset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chn_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/bude_chn_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
