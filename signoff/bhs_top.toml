# ------------------------------------------------------------------------
# bhs_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------

include = ["signoff/bhs_top.limits.toml", "signoff/bhs_top.common.toml"]
design  = "designs/bhs_top.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

[files]
synth = "build/bhs_top/synth/bhs_top.v"
def   = "build/bhs_top/orfs/results/ihp-sg13g2/bhs_top/base/6_final.def"
gds   = "build/bhs_top/orfs/results/ihp-sg13g2/bhs_top/base/6_final.gds"

# ------------------------------------------------------------------------
# Partition and PHY
# ------------------------------------------------------------------------

# The port partition is hardened on its own and placed four times.
[[macro]]
name   = "bhs_port"
lef    = "build/bhs_port/views/bhs_port.lef"
gds    = "build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.gds"
lib    = { slow = "build/bhs_port/views/bhs_port_slow.lib", typical = "build/bhs_port/views/bhs_port_typ.lib", fast = "build/bhs_port/views/bhs_port_fast.lib" }
report = "build/bhs_port/signoff/report.json"

# The PHY is a black box whose views are estimates from the mixed-signal
# team's figures.
[[macro]]
name  = "bhs_phy"
lef   = "views/bhs_phy.lef"
lib   = { slow = "views/bhs_phy_slow_1p08V_125C.lib", typical = "views/bhs_phy_typ_1p20V_25C.lib", fast = "views/bhs_phy_fast_1p32V_m40C.lib" }
model = ["tb/bhs_link_pkg.sv", "tb/bhs_phy_model.sv"]

# ------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------

# The top holds over 10,000 cells, so its DRC runs the kit's rules as a
# release does, without the single-threaded extra rules.
[decks]
extra_rules = false

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Release 3.0 recovers workload power: release 2.1 gave 160.58 mW on the
# same workload, corner and power settings.
[[goal]]
figure = "power_mw"
max    = 140.0
