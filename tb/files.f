rtl/bhs_sync.sv
rtl/bhs_sync_clear.sv
rtl/bhs_reset_sync.sv
rtl/bhs_clock_mux.sv
rtl/bhs_clock_gate.sv
rtl/bhs_sram_256x32.sv
rtl/bhs_sram_256x64.sv
rtl/bhs_bus_capture.sv
rtl/bhs_route.sv
rtl/bhs_slot_buffer.sv
rtl/bhs_port_cfg.sv
rtl/bhs_fir.sv
rtl/bhs_port.sv
rtl/bhs_in_stage.sv
rtl/bhs_phy_rx.sv
rtl/bhs_bus.sv
rtl/bhs_phy_tx.sv
rtl/bhs_cdc_handshake.sv
rtl/bhs_apb_regs.sv
rtl/bhs_dwell_mem.sv
rtl/bhs_hop_ctrl.sv
rtl/bhs_top.sv
tb/bhs_link_pkg.sv
tb/bhs_phy_model.sv
tb/bhs_tb_pkg.sv
tb/bhs_apb_master.sv
tb/bhs_tb.sv
tb/bhs_tb_probe.sv
