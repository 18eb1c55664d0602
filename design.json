{
  "top": "dce",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/dce_mbist_pkg.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_clock_mux.sv",
    "rtl/dce_sync.sv",
    "rtl/dce_reset_sync.sv",
    "rtl/dce_crc16.sv",
    "rtl/dce_mbist_collar.sv",
    "rtl/dce_sram_2p.sv",
    "rtl/dce_sram_1p.sv",
    "rtl/dce_mbist.sv",
    "rtl/dce_bitmap.sv",
    "rtl/dce_apb_bridge.sv",
    "rtl/dce_regs.sv",
    "rtl/dce_table.sv",
    "rtl/dce_sweep.sv",
    "rtl/dce_src_ingress.sv",
    "rtl/dce_peer_ingress.sv",
    "rtl/dce_host_ingress.sv",
    "rtl/dce_rebuild.sv",
    "rtl/dce_stripe_bank.sv",
    "rtl/dce_reorder.sv",
    "rtl/dce_release.sv",
    "rtl/dce_spare_arb.sv",
    "rtl/dce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dce_tb",
    "files": ["tb/dce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rebuild",
      "+test=framing",
      "+test=host +pclk_ps=20130",
      "+test=window",
      "+test=reset",
      "+test=bist",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2 +pclk_ps=20170",
      "+test=latency",
      "+test=edges"
    ]
  },

  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
