{
  "top": "bhs_port",
  "files": [
    "build/eco/src/rtl/bhs_sync.sv",
    "build/eco/src/rtl/bhs_clock_gate.sv",
    "build/eco/src/rtl/bhs_sram_256x32.sv",
    "build/eco/src/rtl/bhs_bus_capture.sv",
    "build/eco/src/rtl/bhs_route.sv",
    "build/eco/src/rtl/bhs_slot_buffer.sv",
    "build/eco/src/rtl/bhs_port_cfg.sv",
    "build/eco/src/rtl/bhs_fir.sv",
    "build/eco/src/rtl/bhs_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bhs_tb",
    "instance": "dut.u_port0",
    "files": [
      "build/eco/src/rtl/bhs_reset_sync.sv",
      "build/eco/src/rtl/bhs_clock_mux.sv",
      "build/eco/src/rtl/bhs_sram_256x64.sv",
      "build/eco/src/rtl/bhs_in_stage.sv",
      "build/eco/src/rtl/bhs_phy_rx.sv",
      "build/eco/src/rtl/bhs_bus.sv",
      "build/eco/src/rtl/bhs_phy_tx.sv",
      "build/eco/src/rtl/bhs_cdc_handshake.sv",
      "build/eco/src/rtl/bhs_apb_regs.sv",
      "build/eco/src/rtl/bhs_dwell_mem.sv",
      "build/eco/src/rtl/bhs_hop_ctrl.sv",
      "build/eco/src/rtl/bhs_top.sv",
      "build/eco/src/tb/bhs_link_pkg.sv",
      "build/eco/src/tb/bhs_phy_model.sv",
      "build/eco/src/tb/bhs_tb_pkg.sv",
      "build/eco/src/tb/bhs_apb_master.sv",
      "build/eco/src/tb/bhs_tb.sv"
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
  "model": "build/eco/src/model/bhs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bhs_port/config.mk",
    "sdc": [
      "constraints/bhs_port_func.sdc"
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
