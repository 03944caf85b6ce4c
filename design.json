{
  "top": "hamburg_acq",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/accumulator.sv",
    "rtl/nsu_rsqrt_table.sv",
    "rtl/nsu_boundary.sv",
    "rtl/nsu_rotate.sv",
    "rtl/nsu_solve.sv",
    "rtl/nsu.sv",
    "rtl/beamformer.sv",
    "rtl/code_register.sv",
    "rtl/lag_unit.sv",
    "rtl/peak_detector.sv",
    "rtl/correlator.sv",
    "rtl/core_regs.sv",
    "rtl/revision_ties.sv",
    "rtl/ahb_regs.sv",
    "rtl/hamburg_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "lane_clk0",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "lane_clk1",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "lane_clk2",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "lane_clk3",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "hclk",
      "period_ns": 14.285,
      "target_ns": 14.285
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hamburg_acq_tb",
    "files": [
      "tb/acq_bench_pkg.sv",
      "tb/lane_driver.sv",
      "tb/ahb_master.sv",
      "tb/phy_monitor.sv",
      "tb/hamburg_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=hclk_reset",
      "+test=reset_min",
      "+test=search",
      "+test=gray",
      "+test=handshake",
      "+test=overrun",
      "+test=jammer",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hamburg_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}