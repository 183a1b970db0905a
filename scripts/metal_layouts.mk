# ------------------------------------------------------------------------
# metal_layouts.mk
# Where the release 2.1 metal-only layouts of both levels stand
# ------------------------------------------------------------------------

# Included from the repository root by the Makefile and scripts/checks.mk.

METAL_PORT := build/bhs_port_metal_eco/orfs/results/ihp-sg13g2/bhs_port/metal_eco
METAL_TOP  := build/bhs_top_metal_eco/orfs/results/ihp-sg13g2/bhs_top/metal_eco

# The netlists, parasitics and DEFs of both levels, as overrides of the
# checks' base layouts
METAL_LAYOUTS := PORT_NETLIST=$(METAL_PORT)/6_final.v PORT_SPEF=$(METAL_PORT)/6_final.spef \
                 PORT_DEF=$(METAL_PORT)/6_final.def \
                 TOP_NETLIST=$(METAL_TOP)/6_final.v TOP_SPEF=$(METAL_TOP)/6_final.spef \
                 TOP_DEF=$(METAL_TOP)/6_final.def
