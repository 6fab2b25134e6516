{
  "top": "re_lane",
  "files": [
    "rtl/re_tables_pkg.sv",
    "rtl/re_lane_pkg.sv",
    "rtl/re_clk_gate.sv",
    "rtl/re_sram_128x64.sv",
    "rtl/re_lane_fetch.sv",
    "rtl/re_lane_pred.sv",
    "rtl/re_lane_mvd.sv",
    "rtl/re_lane_bin.sv",
    "rtl/re_lane_cost.sv",
    "rtl/re_lane_ctx.sv",
    "rtl/re_lane_nbr.sv",
    "rtl/re_lane_seq.sv",
    "rtl/re_lane_out.sv",
    "rtl/re_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "re_top_tb",
    "files": [
      "rtl/re_sync2.sv",
      "rtl/re_sync_reset.sv",
      "rtl/re_event_sync.sv",
      "rtl/re_sram_256x64.sv",
      "rtl/re_top_intake.sv",
      "rtl/re_stage.sv",
      "rtl/re_lambda.sv",
      "rtl/re_ahb_regs.sv",
      "rtl/re_merge.sv",
      "rtl/re_fin.sv",
      "rtl/re_tsens_if.sv",
      "rtl/re_top.sv",
      "tb/re_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=pslice",
      "+test=bslice",
      "+test=rst_main",
      "+test=direct_line",
      "+test=direct_edge"
    ]
  },
  "spec": "doc/function.rst",
  "model": "model/re_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/re_lane/config.mk",
    "sdc": [
      "constraints/re_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}