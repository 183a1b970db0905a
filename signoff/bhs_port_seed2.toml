# ------------------------------------------------------------------------
# bhs_port_seed2.toml
# Port partition on a second global placement
# ------------------------------------------------------------------------

include = ["signoff/bhs_port.limits.toml", "signoff/bhs_port.common.toml"]
design  = "designs/bhs_port.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

[files]
synth = "build/bhs_port_seed2/synth_taps5/bhs_port.v"
def   = "build/bhs_port_seed2/orfs/results/ihp-sg13g2/bhs_port/base/6_final.def"
gds   = "build/bhs_port_seed2/orfs/results/ihp-sg13g2/bhs_port/base/6_final.gds"
