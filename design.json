{
  "top": "lvd",
  "files": [
    "rtl/lvd_sync.sv",
    "rtl/lvd_reset_sync.sv",
    "rtl/lvd_clock_gate.sv",
    "rtl/lvd_sram_met.sv",
    "rtl/lvd_sram_sym.sv",
    "rtl/lvd_sram_cand.sv",
    "rtl/lvd_ring.sv",
    "rtl/lvd_stack.sv",
    "rtl/lvd_sym_in.sv",
    "rtl/lvd_bmu.sv",
    "rtl/lvd_acs_array.sv",
    "rtl/lvd_met_bank.sv",
    "rtl/lvd_walk.sv",
    "rtl/lvd_cand_table.sv",
    "rtl/lvd_crc.sv",
    "rtl/lvd_out.sv",
    "rtl/lvd_ctrl.sv",
    "rtl/lvd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lvd_tb",
    "files": [
      "tb/lvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=list8",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=lengths",
      "+test=first_fail",
      "+test=search",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=shortframes +seed=3",
      "+test=ring_late"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lvd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lvd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
