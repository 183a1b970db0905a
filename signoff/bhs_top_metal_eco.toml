# ------------------------------------------------------------------------
# bhs_top_metal_eco.toml
# Sign-off of the top level after the metal-only change
# ------------------------------------------------------------------------

include = ["signoff/bhs_top.limits.toml", "signoff/bhs_top.common.toml"]
design  = "designs/bhs_top_metal_eco.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

# synth is the patched RTL's own synthesis, to which the mapped and the
# routed netlists were proven equal.
[files]
synth = "build/bhs_top_metal_eco/synth/bhs_top.v"
def   = "build/bhs_top_metal_eco/orfs/results/ihp-sg13g2/bhs_top/metal_eco/6_final.def"
gds   = "build/bhs_top_metal_eco/orfs/results/ihp-sg13g2/bhs_top/metal_eco/6_final.gds"

# ------------------------------------------------------------------------
# Partition and PHY
# ------------------------------------------------------------------------

# The metal-only partition, placed four times. Its abstract equals that of
# release 2.0.
[[macro]]
name   = "bhs_port"
lef    = "build/bhs_port_metal_eco/views/bhs_port.lef"
gds    = "build/bhs_port_metal_eco/orfs/results/ihp-sg13g2/bhs_port/metal_eco/6_final.gds"
lib    = { slow = "build/bhs_port_metal_eco/views/bhs_port_slow.lib", typical = "build/bhs_port_metal_eco/views/bhs_port_typ.lib", fast = "build/bhs_port_metal_eco/views/bhs_port_fast.lib" }
report = "build/bhs_port_metal_eco/signoff/report.json"

# The PHY is a black box whose views are estimates from the mixed-signal
# team's figures.
[[macro]]
name  = "bhs_phy"
lef   = "views/bhs_phy.lef"
lib   = { slow = "views/bhs_phy_slow_1p08V_125C.lib", typical = "views/bhs_phy_typ_1p20V_25C.lib", fast = "views/bhs_phy_fast_1p32V_m40C.lib" }
model = ["build/eco/src/tb/bhs_link_pkg.sv", "build/eco/src/tb/bhs_phy_model.sv"]

# ------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------

# The top holds over 10,000 cells, so its DRC runs the kit's rules as a
# release does, without the single-threaded extra rules.
[decks]
extra_rules = false

# ------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------

# Every cell of release 2.0 keeps its master and place, fill, ties and
# antenna diodes included, and only the signal layers below the grid are
# redrawn.
[frozen]
start  = "build/bhs_top/orfs/results/ihp-sg13g2/bhs_top/base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "release 2.1 is a metal-only change of the routed release 2.0 top, built from its spare cells"

# ------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------

# The stage touches 32 nets, tie nets included, and the router moved 40
# neighbours in the recorded run, four clock trunk and tree nets among
# them. The margin is 48 nets.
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
max    = 80
