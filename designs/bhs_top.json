{
  "top": "bhs_top",
  "files": [
    "rtl/bhs_sync.sv",
    "rtl/bhs_sync_clear.sv",
    "rtl/bhs_reset_sync.sv",
    "rtl/bhs_clock_mux.sv",
    "rtl/bhs_clock_gate.sv",
    "rtl/bhs_sram_256x32.sv",
    "rtl/bhs_sram_256x64.sv",
    "rtl/bhs_bus_capture.sv",
    "rtl/bhs_route.sv",
    "rtl/bhs_slot_buffer.sv",
    "rtl/bhs_port_cfg.sv",
    "rtl/bhs_fir.sv",
    "rtl/bhs_port.sv",
    "rtl/bhs_in_stage.sv",
    "rtl/bhs_phy_rx.sv",
    "rtl/bhs_bus.sv",
    "rtl/bhs_phy_tx.sv",
    "rtl/bhs_cdc_handshake.sv",
    "rtl/bhs_apb_regs.sv",
    "rtl/bhs_dwell_mem.sv",
    "rtl/bhs_hop_ctrl.sv",
    "rtl/bhs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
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
    "top": "bhs_tb",
    "files": [
      "tb/bhs_tb_pkg.sv",
      "tb/bhs_apb_master.sv",
      "tb/bhs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=maps",
      "+test=resets",
      "+test=load_reset",
      "+test=dwell",
      "+test=phy_rx",
      "+test=fir",
      "+test=vectors",
      "+test=ties",
      "+test=saturation",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bhs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bhs_phy",
    "bhs_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bhs_top/config.mk",
    "sdc": [
      "constraints/bhs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
