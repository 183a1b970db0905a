# ------------------------------------------------------------------------
# bhs_top_func.sdc
# Top level constraints, functional mode
# ------------------------------------------------------------------------

# The sign-off session has the port budget helper loaded already; other tools
# find it through SIGNOFF_SDC_TCL, which the make include sets.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_TCL)
}

set setup_guard 0.21
set hold_guard  0.05

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

create_clock -name clk  -period 7.14 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# The receive word clock leaves the PHY macro, so it is created on the
# macro's output pin. It is frequency-locked to clk at an unknown phase
# and is timed as asynchronous through the bounds below.
create_clock -name rx_clk -period 7.14 [get_pins u_phy/rx_clk]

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

# Functional mode holds scan off and selects rx_clk at the receive clock
# mux.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------

set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------
# Channelizer and combiner, clk
# ------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set sample_inputs [get_ports {in0_data[*] in1_data[*] in2_data[*] in3_data[*]}]
set_input_delay  {*}$core_edge -max 3.2 $sample_inputs
set_input_delay  {*}$core_edge -min 0.0 $sample_inputs

set sample_outputs [get_ports {out0_data[*] out1_data[*] out2_data[*] out3_data[*]}]
set_output_delay {*}$core_edge -max 3.2 $sample_outputs
set_output_delay {*}$core_edge -min 0.0 $sample_outputs

# ------------------------------------------------------------------------
# Hop strobe, clk
# ------------------------------------------------------------------------

# The strobe crosses the die from the payload timing unit.
set_input_delay  {*}$core_edge -max 3.9 [get_ports hop_strobe]
set_input_delay  {*}$core_edge -min 0.0 [get_ports hop_strobe]

# ------------------------------------------------------------------------
# Scan data, idle in this mode
# ------------------------------------------------------------------------

# Chains 0 to 9 belong to clk. Chain 10 holds the APB registers and is
# bounded on pclk with the APB ports below.
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_edge -max 3.2 $scan_inputs
set_input_delay  {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 3.2 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# ------------------------------------------------------------------------
# APB, pclk
# ------------------------------------------------------------------------

set apb_edge [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[10]}]
set_input_delay  {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0  $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[10]}]
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# ------------------------------------------------------------------------
# PHY
# ------------------------------------------------------------------------

# tx_data is checked against tx_clk by the macro's own setup and hold
# arcs, and rx_data is launched by its arc from rx_clk. The link pins are
# analog and run straight to the die edge, so they carry no delay.

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

# Every crossing between clk, pclk and rx_clk is bounded by one clk period
# from launch to capture with clock latency left out, which keeps the bits
# of a synchronized word within one period of each other. Hold between
# unrelated clocks has no meaning, so each bound has its hold check cut.
set crossing_bound 7.14

# ------------------------------------------------------------------------
# Crossings: receive FIFO, rx_clk to clk
# ------------------------------------------------------------------------

# Gray write pointer into its synchronizer
set write_sync [get_pins {u_phy_rx.u_write_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to $write_sync
set_false_path -hold -from [get_clocks rx_clk] -to $write_sync

# FIFO entries, read on clk at least two cycles after they were written
set fifo_entries [get_cells {u_phy_rx.entry*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries -to [get_clocks clk]
set_false_path -hold -from $fifo_entries -to [get_clocks clk]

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
# Crossings: resets
# ------------------------------------------------------------------------

# Both reset inputs assert asynchronously and release through their
# domain's synchronizer.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The synchronized core reset clears the request flop of the pclk domain
# together with the APB reset.
set request_clear [get_pins {u_regs.u_handshake.req*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $request_clear
set_false_path -hold -from [get_clocks clk] -to $request_clear

# Core reset state into the APB side synchronizer
set core_state_sync [get_pins {u_regs.u_core_state_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_state_sync
set_false_path -hold -from [get_clocks clk] -to $core_state_sync
