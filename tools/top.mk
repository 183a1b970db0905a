# ------------------------------------------------------------------------
# top.mk
# Top level synthesis, place and route and early sign-off
# ------------------------------------------------------------------------

# Run from the repository root: make -f tools/top.mk TARGET

SHELL       := /bin/bash
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN      := bhs_top
NUM_CORES   ?= 4
BUILD       ?= $(ROOT)/build/bhs_top
PYTHON      ?= python3

export SIGNOFF_SDC_TCL := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export NUM_CORES
LAYPNR      := $(shell command -v laypnr)

# ------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------

SYNTH_OUT           := $(BUILD)/synth
NETLIST             := $(SYNTH_OUT)/$(DESIGN).v
WORK_HOME           := $(BUILD)/orfs
RESULTS             := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base
LOGS                := $(WORK_HOME)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS             := $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/base
DESIGN_CONFIG       := $(ROOT)/flow/$(DESIGN)/config.mk
PLATFORM_DIR        := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_NETLIST_FILES := $(NETLIST)

# The partition's views: its own run's once they exist, else a stand-in
# named on the command line (PORT_LEF=... PORT_LIB_SLOW=... PORT_LIB_FAST=...).
include $(DESIGN_CONFIG)

# The design's files come from its description once that exists.
DESIGN_JSON := $(ROOT)/designs/$(DESIGN).json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json,sys; print(' '.join(f for f in json.load(open(sys.argv[1]))['files'] if f.startswith('rtl/')))" $(DESIGN_JSON)))
else
RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
endif

# ------------------------------------------------------------------------
# Synthesis (gatesyn), partitions and PHY as black boxes
# ------------------------------------------------------------------------

SYNTH_CELL_LIBS  := $(firstword $(SLOW_LIB_FILES))
SYNTH_MACRO_LIBS := $(wordlist 2,$(words $(SLOW_LIB_FILES)),$(SLOW_LIB_FILES))
SYNTH_DONT_USE   := $(DONT_USE_CELLS) sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(TOP_FUNC_SDC) $(ROOT)/tools/synth_top.tcl $(PORT_LIB_SLOW)
	mkdir -p $(SYNTH_OUT)
	cd $(SYNTH_OUT) && env DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(SYNTH_OUT) \
	    VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(TOP_FUNC_SDC) \
	    SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	    gatesyn --run-record $(SYNTH_OUT)/run.json $(ROOT)/tools/synth_top.tcl 2>&1 | tee $(SYNTH_OUT)/synth.log; \
	    test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------
# Floorplan figures
# ------------------------------------------------------------------------

.PHONY: floorplan-include
floorplan-include:
	$(PYTHON) $(ROOT)/flow/floorplan/top_floorplan.py \
	    --kit-sram-lef $(SRAM_DIR)/lef/$(DWELL_SRAM).lef $(SRAM_DIR)/lef/$(SLOT_SRAM).lef \
	    --phy-lef $(ROOT)/views/bhs_phy.lef --port-lef $(PORT_LEF) -o $(FLOORPLAN_INCLUDE)

# ------------------------------------------------------------------------
# Place and route (laypnr under the stock flow)
# ------------------------------------------------------------------------

# The netlist is ours, so the flow's synthesis outputs are taken as made.
# The platform sets GDS_ALLOW_EMPTY itself, so the PHY, which has no
# layout, is added to it on the command line.
GDS_ALLOW_EMPTY := RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|bhs_phy
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
       WORK_HOME=$(WORK_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
       SYNTH_NETLIST_FILES=$(NETLIST) PORT_LEF=$(PORT_LEF) PORT_GDS=$(PORT_GDS) \
       PORT_LIB_SLOW=$(PORT_LIB_SLOW) PORT_LIB_FAST=$(PORT_LIB_FAST) \
       'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)' $(ORFS_ARGS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Copied only when changed. Each stage target reruns its own stage from
# the saved database of the one before, so that a changed hook takes
# effect without a rebuild of the earlier stages.
.PHONY: netlist-in floorplan place cts grt route finish gds
netlist-in: $(NETLIST)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cmp -s $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc || cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc

floorplan: netlist-in
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

# Placement ends with a round of setup repair on the placed database,
# which the tree then starts from.
place: netlist-in
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(MAKE) -f $(ROOT)/tools/top.mk placed-def

cts grt: netlist-in
	$(ORFS) do-$@

# Routing ends with the post-route repair of flow/scripts/eco_route.tcl,
# whose database stands in for the flow's routed one.
route: netlist-in
	$(ORFS) do-route
	$(MAKE) -f $(ROOT)/tools/top.mk eco

ECO_SCRIPT := $(ROOT)/flow/scripts/eco_route.tcl

.PHONY: eco
eco: $(RESULTS)/5_4_eco.odb
	cmp -s $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb || cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	head -6 $(REPORTS)/5_4_eco.txt

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPT)
	$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco

finish: netlist-in
	$(ORFS) do-finish
	$(MAKE) -f $(ROOT)/tools/top.mk final-files

gds: netlist-in
	$(ORFS) do-gds

# Steps by name, as do-3_3_place_gp
do-%:
	$(ORFS) do-$*

# The whole flow, stage after stage, from synthesis to the GDS.
.PHONY: all views
all:
	for stage in synth floorplan place cts grt route finish gds; do \
	    $(MAKE) -f $(ROOT)/tools/top.mk $$stage || exit 1; \
	done

# The top's hand-off views are the final files of the flow.
views: finish
	ls -l $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
	    $(RESULTS)/6_final.sdc

# ------------------------------------------------------------------------
# Placed database as DEF, timing and picture
# ------------------------------------------------------------------------

PLACED_DEF := $(BUILD)/bhs_top_placed.def

.PHONY: placed-def placed-timing picture
placed-def:
	cd $(RESULTS) && env RESULTS=$(RESULTS) OUT=$(PLACED_DEF) \
	    $(LAYPNR) -exit -no_init $(ROOT)/flow/scripts/top_write_def.tcl

placed-timing:
	cd $(RESULTS) && env RESULTS=$(RESULTS) REPORT=$(BUILD)/placed_timing.txt \
	    SLOW_LIB_FILES="$(SLOW_LIB_FILES)" SDC=$(RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -no_init $(ROOT)/flow/scripts/top_timing.tcl

picture:
	env QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PNG=$(ROOT)/doc/images/bhs_top_placed.png \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	    openroad -exit -no_init $(ROOT)/flow/scripts/top_picture.tcl

# ------------------------------------------------------------------------
# Routed picture and sign-off inputs
# ------------------------------------------------------------------------

FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_DEF := $(RESULTS)/6_final.def

.PHONY: final-files routed-picture signoff-run
final-files:
	test -s $(FINAL_DEF) && test -s $(RESULTS)/6_final.v

routed-picture:
	env QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PNG=$(ROOT)/doc/images/bhs_top_routed.png \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	    openroad -exit -no_init $(ROOT)/flow/scripts/top_picture.tcl
	$(PYTHON) -c "import os; print(os.path.getsize('$(ROOT)/doc/images/bhs_top_routed.png'), 'bytes')"

SIGNOFF_OUT ?= $(BUILD)/signoff

signoff-run:
	cd $(ROOT) && signoff run signoff/bhs_top.toml --out $(SIGNOFF_OUT) -j $(NUM_CORES)

# ------------------------------------------------------------------------
# CI: early sign-off of the top
# ------------------------------------------------------------------------

# On the placed DEF where the flow has run, else on the synthesized netlist.
EARLY_INPUT ?= $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(NETLIST))

.PHONY: ci-early
ci-early:
	cd $(ROOT) && signoff run signoff/bhs_top.toml --early $(EARLY_INPUT) --out $(BUILD)/early

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME)
