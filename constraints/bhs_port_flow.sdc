# ------------------------------------------------------------------------
# bhs_port_flow.sdc
# Port partition constraints for the layout flow
# ------------------------------------------------------------------------

# The flow reads a copy of this file, so the functional constraints are
# found through PORT_FUNC_SDC, which the flow's configuration sets.
source $::env(PORT_FUNC_SDC)

# ------------------------------------------------------------------------
# Scan shift paths
# ------------------------------------------------------------------------

# The flow frees the scan enable that functional mode holds at 0, as the
# top's flow constraints do, so that the shift paths from each register to
# the next one's scan input are timed with the functional ones and get
# their hold repair at the fast corner. The chains are stitched by place
# through the FIR's bank words, whose clock comes through their bank's
# gate, so a shift path can join two branches of the tree. The enable
# itself has no input delay and stays untimed. The partition's views are
# written with the enable held at 0 again (tools/partition_views.mk).
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------
# Register read data
# ------------------------------------------------------------------------

# The top's register file stands at its west end, so a cfg_rdata output
# drives a long first stretch of wire there: 0.12 pF from u_port1 in the
# first 3.2 layout, where the flow's 0.02 pF had left a sg13g2_buf_1 on
# the pin and flat timing read 1.069 ns inside the partition against its
# 1.0 ns budget. The flow sizes these outputs for that load.
set_load 0.12 [get_ports {cfg_rdata[*]}]
