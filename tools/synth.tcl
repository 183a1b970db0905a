# ------------------------------------------------------------------------
# synth.tcl
# Partition synthesis with gatesyn
# ------------------------------------------------------------------------

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT)
set taps    $::env(TAPS)
file mkdir $out_dir

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# Standard cells first, since the first library sets the units.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------

# Registers keep their RTL names, also where they are constant or equal from
# reset on, so that the sign-off RTL comparison can pair them. This must come
# before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

# Bits of unpacked arrays are numbered over the whole array (line_iq[791]
# for x[0] bit 23), as the sign-off RTL reader numbers them. With the
# default per-element names (line_iq[0][23]) the RTL comparison pairs the
# FIR's array registers by the wrong bits.
read_rtl -arrays bits -top $top -parameter TAPS=$taps {*}$::env(VERILOG_FILES)
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_TCL)] $::env(SDC_FILE)

synthesize -stages $out_dir/stages
report_results
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist $out_dir/$top.v
