{
  "top": "windflower",
  "files": [
    "rtl/wf_pkg.sv",
    "rtl/wf_sync.sv",
    "rtl/wf_clock_gate.sv",
    "rtl/wf_clock_mux.sv",
    "rtl/wf_sram_1p.sv",
    "rtl/wf_sram_2p.sv",
    "rtl/wf_clkrst.sv",
    "rtl/wf_phy_cdc.sv",
    "rtl/wf_delin.sv",
    "rtl/wf_reorder.sv",
    "rtl/wf_rbuf.sv",
    "rtl/wf_crc32.sv",
    "rtl/wf_ptmtc.sv",
    "rtl/wf_ffifo.sv",
    "rtl/wf_bist.sv",
    "rtl/wf_line.sv",
    "rtl/wf_sched.sv",
    "rtl/wf_spi.sv",
    "rtl/wf_regs.sv",
    "rtl/wf_bist_seq.sv",
    "rtl/wf_core.sv",
    "rtl/wf_ana.sv",
    "rtl/windflower.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "phy_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "windflower_tb",
    "files": [
      "tb/wf_sram_fault.sv",
      "tb/wf_ref_model.sv",
      "tb/windflower_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gap_skip",
      "+test=uncorr",
      "+test=crc_error",
      "+test=frame_length",
      "+test=delineation",
      "+test=backpressure",
      "+test=spi_regs",
      "+test=bist",
      "+test=bist_stuck",
      "+test=resets",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wf_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "wf_ana"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/windflower_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_in_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
