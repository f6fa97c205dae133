{
  "top": "twite_cce",
  "files": [
    "rtl/cce_axi_regs.sv",
    "rtl/cce_chain_seq.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_ctx_pipe.sv",
    "rtl/cce_fifo.sv",
    "rtl/cce_ingress.sv",
    "rtl/cce_pacing.sv",
    "rtl/cce_ram_ctx.sv",
    "rtl/cce_ram_desc.sv",
    "rtl/cce_ram_status.sv",
    "rtl/cce_reg_core.sv",
    "rtl/cce_reset_sync.sv",
    "rtl/cce_skid.sv",
    "rtl/cce_status.sv",
    "rtl/cce_sync2.sv",
    "rtl/twite_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_axi",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twite_cce_tb",
    "files": [
      "tb/twite_cce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=chain",
      "+test=credits",
      "+test=exchanges",
      "+test=status",
      "+test=protocol",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sweep",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
