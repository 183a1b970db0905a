# ------------------------------------------------------------------------
# bhs_top_shift.sdc
# Top level constraints, scan shift mode
# ------------------------------------------------------------------------

# The sign-off session has the port budget helper loaded already; other tools
# find it through SIGNOFF_SDC_TCL, which the make include sets.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_TCL)
}

set setup_guard 0.21
set hold_guard  0.05
set shift_period 40.0

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

# Every chain shifts at 25 MHz. The receive domain shifts on clk through
# bhs_clock_mux, while the PHY keeps launching its receive word on its own
# clock, created on the macro's output pin.
create_clock -name clk    -period $shift_period [get_ports clk]
create_clock -name pclk   -period $shift_period [get_ports pclk]
create_clock -name rx_clk -period $shift_period [get_pins u_phy/rx_clk]

set_clock_uncertainty -setup $setup_guard [all_clocks]
set_clock_uncertainty -hold  $hold_guard  [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The PHY's figures hold at every corner, so its arcs get the 10% derate
# of a view without corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */bhs_phy]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */bhs_phy]

# Shift mode holds the scan enable high and selects clk at the receive
# clock mux and the reset bypass.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------

set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------
# Scan chains and idle ports, clk
# ------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]
set edge      10.0

# Chains 0 to 9 shift on clk, chain 10 on pclk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_edge -max $edge $core_scan_in
set_input_delay  {*}$core_edge -min 0.0   $core_scan_in
set_output_delay {*}$core_edge -max $edge $core_scan_out
set_output_delay {*}$core_edge -min 0.0   $core_scan_out

set quiet_inputs [get_ports {in0_data[*] in1_data[*] in2_data[*] in3_data[*] hop_strobe}]
set_input_delay  {*}$core_edge -max $edge $quiet_inputs
set_input_delay  {*}$core_edge -min 0.0   $quiet_inputs

set quiet_outputs [get_ports {out0_data[*] out1_data[*] out2_data[*] out3_data[*]}]
set_output_delay {*}$core_edge -max $edge $quiet_outputs
set_output_delay {*}$core_edge -min 0.0   $quiet_outputs

# ------------------------------------------------------------------------
# APB chain and idle APB ports, pclk
# ------------------------------------------------------------------------

set apb_edge [at_mean_arrival pclk]

set apb_inputs [get_ports {scan_in[10] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay  {*}$apb_edge -max $edge $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0   $apb_inputs

set apb_outputs [get_ports {scan_out[10] apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max $edge $apb_outputs
set_output_delay {*}$apb_edge -min 0.0   $apb_outputs

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

# The receive FIFO runs on clk in this mode and is timed as a plain clk
# path. The other crossings keep the functional bound of 7.14 ns with
# clock latency left out and their hold check cut, since the clocks stay
# unrelated while shifting.
set crossing_bound 7.14

# ------------------------------------------------------------------------
# Crossings: receive word
# ------------------------------------------------------------------------

# The capture registers run on clk in this mode, unrelated to the PHY's
# receive clock.
set receive_capture [get_pins {u_phy_rx.capture*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to $receive_capture
set_false_path -hold -from [get_clocks rx_clk] -to $receive_capture

# Gray write pointer into its synchronizer. The receive domain runs on
# clk here, but the first stage is no scan register, so what it takes
# while the chains shift is never used: the path keeps the functional
# bound and its hold check is cut. scripts/scan_shift/shift_cut.py proves
# on the final netlist that the stage's only loads are the functional D
# pins of scan flops enabled from scan_en (make -f scripts/checks.mk
# check-shift-cut).
set write_sync [get_pins {u_phy_rx.u_write_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $write_sync
set_false_path -hold -from [get_clocks clk] -to $write_sync

# ------------------------------------------------------------------------
# Crossings: register access handshake, pclk to clk and back
# ------------------------------------------------------------------------

# Request into the core side synchronizer
set request_sync [get_pins {u_regs.u_handshake.u_req_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Acknowledge into the APB side synchronizer
set acknowledge_sync [get_pins {u_regs.u_handshake.u_ack_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Held address, data and strobes, loaded only at an access start with the
# request and its acknowledge low, so stable while the request is high
set held_access [get_cells {u_regs.u_handshake.hold_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_access -to [get_clocks clk]
set_false_path -hold -from $held_access -to [get_clocks clk]

# Held read data and error, without reset and written only with a new
# acknowledge, so stable while the synchronized acknowledge is high, also
# after a core reset
set held_result [get_cells {u_regs.u_handshake.ack_rdata* u_regs.u_handshake.ack_err*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_result -to [get_clocks pclk]
set_false_path -hold -from $held_result -to [get_clocks pclk]

# ------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------

# Both resets are held inactive while the chains shift. In test mode
# bhs_reset_sync passes its reset pin straight to the clears, so that the
# synchronizers' own scan registers never reset a domain, and the pins
# would otherwise reach every register's clear.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Core reset state into the APB side synchronizer
set core_state_sync [get_pins {u_regs.u_core_state_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_state_sync
set_false_path -hold -from [get_clocks clk] -to $core_state_sync
