# ------------------------------------------------------------------------
# metal_route.mk
# Metal-only ECO route of one level with laypnr
# ------------------------------------------------------------------------

# Used in a recipe as
#
#     $(call metal_route,CONFIG,BASE,WORK,EDITS,FLOW_ARGS)
#
# CONFIG     the level's flow settings, flow/LEVEL/config.mk
# BASE       results folder of the routed base (6_final.odb and .sdc)
# WORK       work home of the new variant, outside the base's
# EDITS      edit list of the change, connect and spare lines
# FLOW_ARGS  further flow variables, may be empty. The top names its
#            partition here: PORT_GDS, PORT_LEF, PORT_LIB_SLOW,
#            PORT_LIB_FAST and 'GDS_ALLOW_EMPTY=...' as tools/top.mk has it.
#
# The stage writes the variant metal_eco of WORK: 6_1_fill.odb and .sdc,
# the final DEF, netlist, SPEF and GDS, and its record next to the logs
# (logs/ihp-sg13g2/LEVEL/metal_eco/6_metal_route.txt). LEVEL is the name
# of CONFIG's folder.

METAL_ROUTE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../flow/eco/metal_route.tcl)
METAL_ROUTE_LAYPNR ?= $(shell command -v laypnr)

# The layouts repeat exactly only at a fixed thread count.
METAL_ROUTE_CORES := 8

metal_route_level   = $(notdir $(patsubst %/,%,$(dir $(abspath $(1)))))
metal_route_results = $(abspath $(2))/results/ihp-sg13g2/$(call metal_route_level,$(1))/metal_eco
metal_route_logs    = $(abspath $(2))/logs/ihp-sg13g2/$(call metal_route_level,$(1))/metal_eco
metal_route_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
                      WORK_HOME=$(abspath $(2)) FLOW_VARIANT=metal_eco OPENROAD_EXE=$(METAL_ROUTE_LAYPNR) \
                      NUM_CORES=$(METAL_ROUTE_CORES) $(3)

define metal_route
mkdir -p $(call metal_route_results,$(1),$(3))
cp $(2)/6_final.odb $(call metal_route_results,$(1),$(3))/6_0_base.odb
cp $(2)/6_final.sdc $(call metal_route_results,$(1),$(3))/6_0_base.sdc
rm -f $(call metal_route_results,$(1),$(3))/6_1_fill.odb $(call metal_route_results,$(1),$(3))/6_final.*
env METAL_ECO_EDITS=$(abspath $(4)) $(call metal_route_flow,$(1),$(3),$(5)) run \
    RUN_SCRIPT=$(METAL_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=6_metal_route
cp $(2)/6_final.sdc $(call metal_route_results,$(1),$(3))/6_1_fill.sdc
cp $(2)/6_final.sdc $(call metal_route_results,$(1),$(3))/6_final.sdc
$(call metal_route_flow,$(1),$(3),$(5)) do-6_report
$(call metal_route_flow,$(1),$(3),$(5)) do-gds
for file in odb def v spef gds; do test -s $(call metal_route_results,$(1),$(3))/6_final.$$file || exit 1; done
grep -v '^  ' $(call metal_route_logs,$(1),$(3))/6_metal_route.txt
endef
