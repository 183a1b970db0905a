# ------------------------------------------------------------------------
# bhs_port.toml
# Sign-off configuration of the port partition
# ------------------------------------------------------------------------

include = ["signoff/bhs_port.limits.toml", "signoff/bhs_port.common.toml"]
design  = "designs/bhs_port.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

[files]
synth = "build/bhs_port/synth_taps5/bhs_port.v"
def   = "build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.def"
gds   = "build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.gds"

# ------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------

# The top's testbench cannot reach a partition's pending map except by a
# hop, which always loads it first, so the partition's own bench swaps in
# a pending map that no load has written since a reset.
[[extra_bench]]
top      = "bhs_port_tb"
files    = ["tb/bhs_port_tb.sv"]
plusargs = ["+test=maps_after_reset"]

# ------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------

# Mutants of the tie rule, which the sign-off draw does not reach. The tie
# test must catch each of them, as do the workload runs.
[[fault]]
patch = "tb/faults/ties_always_down.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/ties_up.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/tie_flag_short.patch"
fails = "bench"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Release 3.0 recovers workload power: release 2.1 gave 26.45 mW on the
# same workload, corner and power settings.
[[goal]]
figure = "power_mw"
max    = 22.5
