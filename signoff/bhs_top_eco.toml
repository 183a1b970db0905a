# ------------------------------------------------------------------------
# bhs_top_eco.toml
# Sign-off configuration of the top level after the rounding ECO
# ------------------------------------------------------------------------

include = ["signoff/bhs_top.limits.toml", "signoff/bhs_top.common.toml"]
design  = "designs/bhs_top_eco.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

# The top's netlist and database are the released ones. Its GDS is merged
# again with the ECO partition's.
[files]
synth = "build/bhs_top/synth/bhs_top.v"
def   = "build/bhs_top_eco/orfs/results/ihp-sg13g2/bhs_top/base/6_final.def"
gds   = "build/bhs_top_eco/orfs/results/ihp-sg13g2/bhs_top/base/6_final.gds"

# ------------------------------------------------------------------------
# Partition and PHY
# ------------------------------------------------------------------------

# The ECO partition, placed four times.
[[macro]]
name   = "bhs_port"
lef    = "build/bhs_port_eco/views/bhs_port.lef"
gds    = "build/bhs_port_eco/orfs/results/ihp-sg13g2/bhs_port/base/6_final.gds"
lib    = { slow = "build/bhs_port_eco/views/bhs_port_slow.lib", typical = "build/bhs_port_eco/views/bhs_port_typ.lib", fast = "build/bhs_port_eco/views/bhs_port_fast.lib" }
report = "build/bhs_port_eco/signoff/report.json"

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

# The whole released database stays: netlist, placement, base layers and
# every wire. The top changes only through the partition's GDS and views.
[frozen]
start  = "build/bhs_top/orfs/results/ihp-sg13g2/bhs_top/base/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------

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
figure = "nets_rerouted"
max    = 0
