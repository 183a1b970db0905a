# ------------------------------------------------------------------------
# bhs_port_metal_eco.toml
# Sign-off of the partition after the metal-only change
# ------------------------------------------------------------------------

include = ["signoff/bhs_port.limits.toml", "signoff/bhs_port.common.toml"]
design  = "designs/bhs_port_metal_eco.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

# synth is the patched RTL's own synthesis, to which the mapped and the
# routed netlists were proven equal.
[files]
synth = "build/bhs_port_metal_eco/synth_taps5/bhs_port.v"
def   = "build/bhs_port_metal_eco/orfs/results/ihp-sg13g2/bhs_port/metal_eco/6_final.def"
gds   = "build/bhs_port_metal_eco/orfs/results/ihp-sg13g2/bhs_port/metal_eco/6_final.gds"

# ------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------

[[extra_bench]]
top      = "bhs_port_tb"
files    = ["build/eco/src/tb/bhs_port_tb.sv"]
plusargs = ["+test=maps_after_reset"]

# ------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------

# The tie-rule mutants of the 2.0 configuration, on the patched copy
[[fault]]
patch = "eco/faults/ties_always_down.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ties_up.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/tie_flag_short.patch"
fails = "bench"

# ------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------

# Every cell of release 2.0 keeps its master and place, fill and ties
# included, and only the signal layers below the grid are redrawn. The
# spare registers were sinks of the tree in 2.0 already.
[frozen]
start  = "build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 2.1 is a metal-only change of the routed release 2.0 partition, built from its spare cells"

# ------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------

# The stage touches 37 nets, the tie nets of its 18 spares included, and
# the router moved 2 neighbours in the recorded run. The margin is 5 nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 42
