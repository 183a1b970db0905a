# ------------------------------------------------------------------------
# bhs_port_eco.toml
# Sign-off configuration of the partition after the rounding ECO
# ------------------------------------------------------------------------

include = ["signoff/bhs_port.limits.toml", "signoff/bhs_port.common.toml"]
design  = "designs/bhs_port_eco.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

# synth is the patched RTL's own synthesis, whose changed cones the ECO
# copied into the released database.
[files]
synth = "build/bhs_port_eco/synth_taps5/bhs_port.v"
def   = "build/bhs_port_eco/orfs/results/ihp-sg13g2/bhs_port/base/6_final.def"
gds   = "build/bhs_port_eco/orfs/results/ihp-sg13g2/bhs_port/base/6_final.gds"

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

# Mutants of the tie rule, which the sign-off draw does not reach. The tie
# bench must catch each of them (the tie test does, as do the workload runs).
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

# The ECO starts from the released routed partition. Its ports, pins and
# their order, outline and clock tree stay. The two tie flags are the only
# new registers, so they are the only new sinks of the tree.
[frozen]
start  = "build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_fir.acc_low_zero_*"]
reason = "the tie flags of the convergent rounding are registers that the released RTL does not have, clocked from the nearest accumulator register's leaf"

# ------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------

# The cone list gives the estimate before the run: 346 cells added (344
# gates and the two tie flags), about 100 removed (the old cones had 101
# cells in the frozen synthesis) and about 600 nets routed again (346 new
# nets, 109 cone inputs, the inputs of the removed cells, and the clock and
# reset nets of the two flags). No cell of the released layout moves or
# changes size.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 350

[[goal]]
figure = "cells_removed"
max    = 120

[[goal]]
figure = "nets_rerouted"
max    = 620
