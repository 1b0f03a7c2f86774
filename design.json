{
  "top": "upwell_grd",
  "files": [
    "rtl/grd_pkg.sv",
    "rtl/grd_reset_sync.sv",
    "rtl/grd_clock_gate.sv",
    "rtl/grd_sram_2p_1024x32.sv",
    "rtl/grd_sram_2p_256x32.sv",
    "rtl/grd_sram_1p_512x32.sv",
    "rtl/grd_byte_feeder.sv",
    "rtl/grd_row_store.sv",
    "rtl/grd_context.sv",
    "rtl/grd_state_bank.sv",
    "rtl/grd_mq_core.sv",
    "rtl/grd_packer.sv",
    "rtl/grd_regs.sv",
    "rtl/grd_band_ctrl.sv",
    "rtl/grd_bist.sv",
    "rtl/upwell_grd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_reg",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upwell_grd_tb",
    "files": [
      "tb/upwell_grd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=markers",
      "+test=carry",
      "+test=bands",
      "+test=tags",
      "+test=resets",
      "+test=events",
      "+test=stalls",
      "+test=bist",
      "+test=adaptive",
      "+test=banks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/generic.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
