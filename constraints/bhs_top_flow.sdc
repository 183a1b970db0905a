# ------------------------------------------------------------------------
# bhs_top_flow.sdc
# Top level constraints for the layout flow
# ------------------------------------------------------------------------

source $::env(TOP_FUNC_SDC)

# ------------------------------------------------------------------------
# Scan shift paths
# ------------------------------------------------------------------------

# The flow frees the scan enable that functional mode holds at 0, so that
# the shift paths from each register to the next one's scan input are
# timed together with the functional ones and get their hold repair. The
# enable itself has no input delay and stays untimed.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------

# Repairs left weak inverters driving millimetres of wire within the
# library's 2.5 ns limit, which the estimates forgave and sign-off's
# extraction at max RC did not (0.8 ns on one path). A tighter slew limit
# in the flow has such nets buffered.
set_max_transition 0.8 [current_design]

# ------------------------------------------------------------------------
# Partition input budgets
# ------------------------------------------------------------------------

# The partitions register their north inputs at the pins, so their views
# leave the top nearly the whole period and repair let the map and
# configuration wires to the far partitions take 5.7 ns. Flat timing holds
# the top to 3.6 ns from the launch clock to these pins; the flow is held
# to the same figure, counted from the clock's arrival at each end. Pins
# that the view gives no setup check (unread configuration bits) are left
# out, since a bound on them would only end a path at an unloaded pin.
set partition_inputs {}
foreach pattern {bus_data[*] bus_sb[*] bus_sos bus_hop map_load map_index[*] map_entry[*]
                 cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]} {
    foreach instance {u_port0 u_port1 u_port2 u_port3} {
        foreach pin [get_pins $instance/$pattern] {
            if {[llength [get_timing_edges -from [get_pins $instance/clk] -to $pin]]} {
                lappend partition_inputs $pin
            }
        }
    }
}
set_max_delay 3.6 -to $partition_inputs

# Configuration read data: 1.0 ns inside the partition and 4.5 ns in the
# top to the register file's capture register, 5.5 ns in all from clock
# to clock. Flat timing found the top's share of partition 3 at 4.508 ns.
set_max_delay 5.5 -through [get_pins {u_port0/cfg_rdata[*] u_port1/cfg_rdata[*] u_port2/cfg_rdata[*] u_port3/cfg_rdata[*]}]

# ------------------------------------------------------------------------
# Die input hold
# ------------------------------------------------------------------------

# Flat timing takes the mean clock arrival over the registers of both
# levels, against which the input stage registers are clocked 0.19 ns late
# at the fast corner, while the top alone sees them near its own mean:
# in0_data[7] missed hold by 0.020 ns flat. The flow repairs the sample and
# strobe inputs as if they could change 0.15 ns earlier.
set_input_delay {*}$core_edge -min -0.15 [get_ports {in0_data[*] in1_data[*] in2_data[*] in3_data[*] hop_strobe}]
