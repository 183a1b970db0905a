# ------------------------------------------------------------------------
# bhs_top_metal_eco_drc.toml
# Top-level DRC of release 2.1 with the kit's extra rules
# ------------------------------------------------------------------------

include = ["signoff/bhs_top.limits.toml", "signoff/bhs_top.common.toml"]
design  = "designs/bhs_top_metal_eco.json"
patience = 8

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

# The kit's extra rules run single-threaded for hours on the whole die,
# so they have this configuration of their own, run with --only drc.
[decks]
extra_rules = true
