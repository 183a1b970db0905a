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

# Flat timing counts die input budgets from a reference register near the
# mean clock arrival over the registers of both levels, while this flow
# sees only the top's registers, and the sign-off extraction differs from
# the flow's. In the last flat run at the fast corner (release 3.1,
# scripts/flat_timing/input_offset.tcl) the flat reference was 0.006 ns
# earlier than the top's, and the worst die input, in3_data[20] into its
# pin register, read +0.174 ns flat against +0.188 ns in the top's own
# sign-off run, 0.014 ns apart. The flow repairs every die input as if it
# could change 0.13 ns earlier than the sign-off constraints allow: that
# gap rounded up to 0.02 ns and 0.11 ns of margin for a tree that moves
# the flat mean. The APB inputs, whose clock reaches the top's registers
# alone, take the same figure. Sign-off keeps its own input delays.
set die_input_offset 0.13
set core_inputs [get_ports {in0_data[*] in1_data[*] in2_data[*] in3_data[*] hop_strobe
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core_edge -min [expr {-$die_input_offset}] $core_inputs
set_input_delay {*}$apb_edge  -min [expr {-$die_input_offset}] $apb_inputs
