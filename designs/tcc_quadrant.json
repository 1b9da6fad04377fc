{
  "top": "tcc_quadrant",
  "files": [
    "rtl/tcc_pkg.sv",
    "rtl/tcc_clock_gate.sv",
    "rtl/tcc_coef_ram.sv",
    "rtl/tcc_lane.sv",
    "rtl/tcc_gain_regs.sv",
    "rtl/tcc_cell_accum.sv",
    "rtl/tcc_quadrant_cfg.sv",
    "rtl/tcc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hoheria_tcc_tb",
    "files": [
      "rtl/tcc_reset_sync.sv",
      "rtl/tcc_axil_slave.sv",
      "rtl/tcc_regfile.sv",
      "rtl/tcc_divider.sv",
      "rtl/tcc_window.sv",
      "rtl/tcc_rank.sv",
      "rtl/tcc_formatter.sv",
      "rtl/hoheria_tcc.sv",
      "model/tcc_model.sv",
      "tb/hoheria_tcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=axi +seed=2",
      "+test=run_stop +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axi +seed=5",
      "+test=reset_both +seed=6",
      "+test=markers +seed=7",
      "+test=window +seed=8",
      "+test=extremes +seed=9",
      "+test=gates_open +seed=10",
      "+test=run_fall +seed=13",
      "+test=axi_reset_ready +seed=14"
    ],
    "instance": "dut.u_quadrant0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tcc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcc_quadrant/config.mk",
    "sdc": [
      "constraints/tcc_quadrant.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
