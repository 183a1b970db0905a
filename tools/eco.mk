# ------------------------------------------------------------------------
# eco.mk
# Functional ECO of the partition with gatesyn and laypnr
# ------------------------------------------------------------------------

# Run from the repository root: make -f tools/eco.mk TARGET [ECO_...=...]

SHELL        := /bin/bash
ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN       := bhs_port
TAPS         := 5
NUM_CORES    ?= 8
PYTHON       ?= python3
LAYPNR       := $(shell command -v laypnr)

export NUM_CORES

# ------------------------------------------------------------------------
# Base, change and build folder
# ------------------------------------------------------------------------

# Relative paths are taken from the repository root, where make runs.
ECO_BASE     ?= $(ROOT)/build/bhs_port
ECO_TOP_BASE ?= $(ROOT)/build/bhs_top
ECO_PATCHES  ?= $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_SOURCES  ?= $(ROOT)
ECO_OUT      ?= $(ROOT)/build

PATCHES  := $(abspath $(ECO_PATCHES))
SOURCES  := $(abspath $(ECO_SOURCES))
OUT      := $(abspath $(ECO_OUT))

ifeq ($(strip $(PATCHES)),)
$(error No ECO patch: eco/ holds no *.patch and ECO_PATCHES is empty, so there is no change to carry into the base)
endif
$(foreach patch,$(PATCHES),$(if $(wildcard $(patch)),,$(error ECO patch $(patch) does not exist)))

# ------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------

ECO_SRC        := $(OUT)/eco/src
FROZEN_BUILD   := $(abspath $(ECO_BASE))
ECO_BUILD      := $(OUT)/bhs_port_eco
FROZEN_NETLIST := $(FROZEN_BUILD)/synth_taps$(TAPS)/$(DESIGN).v
FROZEN_RESULTS := $(FROZEN_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
ECO_NETLIST    := $(ECO_BUILD)/synth_taps$(TAPS)/$(DESIGN).v
WORK_HOME      := $(ECO_BUILD)/orfs
RESULTS        := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base
LOGS           := $(WORK_HOME)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS        := $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/base
DESIGN_CONFIG  := $(ROOT)/flow/$(DESIGN)/config.mk
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
CONE_TCL       := $(ECO_BUILD)/cone/cone.tcl
include $(DESIGN_CONFIG)

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ROOT)/designs/$(DESIGN).json))

# ------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------

# The patches are applied in the order given. Only files whose content
# changed are written, so that a later step is made again only when its
# inputs really changed.
.PHONY: src
src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r $(addprefix $(SOURCES)/,rtl tb model tests) $(ECO_SRC).new/
	for patch in $(PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(ECO_SRC).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -r --checksum --delete --itemize-changes $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# ------------------------------------------------------------------------
# Synthesis of the patched RTL (gatesyn, the partition's own script)
# ------------------------------------------------------------------------

.PHONY: synth
synth: src
	$(MAKE) -f $(ROOT)/tools/flow.mk synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" NUM_CORES=$(NUM_CORES)

# ------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------

CONE_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

.PHONY: cone
cone: synth
	mkdir -p $(dir $(CONE_TCL))
	$(PYTHON) $(ROOT)/flow/eco/eco_cone.py --new $(ECO_NETLIST) --old $(FROZEN_NETLIST) \
	    --top $(DESIGN) --liberty $(CONE_LIBERTY) -o $(CONE_TCL).new | tee $(dir $(CONE_TCL))/cone.txt; \
	    test $${PIPESTATUS[0]} -eq 0
	cmp -s $(CONE_TCL).new $(CONE_TCL) || mv $(CONE_TCL).new $(CONE_TCL)
	rm -f $(CONE_TCL).new

# ------------------------------------------------------------------------
# ECO on the frozen routed database (laypnr under the stock flow)
# ------------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
       WORK_HOME=$(WORK_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
       SYNTH_NETLIST_FILES=$(ECO_NETLIST)

export ECO_CONE_TCL   := $(CONE_TCL)
export ECO_MAX_FANOUT := 8
ECO_SCRIPT := $(ROOT)/flow/eco/eco_functional.tcl

.PHONY: route
route: cone
	$(MAKE) -f $(ROOT)/tools/eco.mk $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(CONE_TCL) $(FROZEN_RESULTS)/6_final.odb $(ECO_SCRIPT) $(ROOT)/flow/scripts/routed_slack.tcl
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(FROZEN_RESULTS)/6_final.odb $(RESULTS)/5_0_start.odb
	cp $(FROZEN_RESULTS)/6_final.sdc $(RESULTS)/5_0_start.sdc
	$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_functional
	cp $(RESULTS)/5_0_start.sdc $(RESULTS)/5_route.sdc
	grep -v '^  ' $(REPORTS)/5_eco_functional.txt

# Fill, extraction, netlist and GDS as in the partition's own flow
.PHONY: finish
finish: route
	$(MAKE) -f $(ROOT)/tools/eco.mk $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# ------------------------------------------------------------------------
# Views for the top (laypnr)
# ------------------------------------------------------------------------

VIEWS := $(ECO_BUILD)/views
include $(ROOT)/tools/partition_views.mk

.PHONY: views
views: finish
	$(MAKE) -f $(ROOT)/tools/eco.mk $(VIEWS)/$(DESIGN).lef

$(VIEWS)/$(DESIGN).lef: $(RESULTS)/6_final.gds
	$(partition_views)

# ------------------------------------------------------------------------
# Equivalence of the routed ECO partition with the patched RTL (eqcheck)
# ------------------------------------------------------------------------

.PHONY: equivalence
equivalence: finish
	$(MAKE) -f $(ROOT)/tools/flow.mk ci-equivalence BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	    GP_ODB=$(RESULTS)/6_final.odb NUM_CORES=$(NUM_CORES)

.PHONY: all
all: top equivalence

# ------------------------------------------------------------------------
# Top: the released database, streamed again with the ECO partition
# ------------------------------------------------------------------------

# The top's netlist, placement and wires stay as released. Only the
# partition's GDS and views change, so its database is copied and the GDS
# merged again.
TOP_BASE           := $(abspath $(ECO_TOP_BASE))
TOP_FROZEN_RESULTS := $(TOP_BASE)/orfs/results/ihp-sg13g2/bhs_top/base
TOP_WORK_HOME      := $(OUT)/bhs_top_eco/orfs
TOP_RESULTS        := $(TOP_WORK_HOME)/results/ihp-sg13g2/bhs_top/base
TOP_FILES          := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
GDS_ALLOW_EMPTY    := RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|bhs_phy

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/bhs_top/config.mk \
           WORK_HOME=$(TOP_WORK_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
           SYNTH_NETLIST_FILES=$(TOP_BASE)/synth/bhs_top.v \
           PORT_LEF=$(VIEWS)/$(DESIGN).lef PORT_GDS=$(RESULTS)/6_final.gds \
           PORT_LIB_SLOW=$(VIEWS)/$(DESIGN)_slow.lib PORT_LIB_FAST=$(VIEWS)/$(DESIGN)_fast.lib \
           'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)'

.PHONY: top
top: views
	$(MAKE) -f $(ROOT)/tools/eco.mk $(TOP_RESULTS)/6_final.gds

TOP_LOGS    := $(TOP_WORK_HOME)/logs/ihp-sg13g2/bhs_top/base
TOP_REPORTS := $(TOP_WORK_HOME)/reports/ihp-sg13g2/bhs_top/base

# The partition's abstract must be the released one, or the top would need
# an ECO stage of its own.
$(TOP_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(addprefix $(TOP_FROZEN_RESULTS)/,$(TOP_FILES)) $(ROOT)/flow/eco/eco_top.tcl
	cmp $(FROZEN_BUILD)/views/$(DESIGN).lef $(VIEWS)/$(DESIGN).lef
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS)
	for file in 6_final.v 6_final.sdc 6_final.spef; do cp $(TOP_FROZEN_RESULTS)/$$file $(TOP_RESULTS)/ || exit 1; done
	env ECO_TOP_START=$(TOP_FROZEN_RESULTS)/6_final.odb ECO_TOP_RESULTS=$(TOP_RESULTS) \
	    ECO_TOP_RECORD=$(TOP_REPORTS)/6_eco_top.txt \
	    $(LAYPNR) -exit $(ROOT)/flow/eco/eco_top.tcl > $(TOP_LOGS)/6_eco_top.log 2>&1
	cat $(TOP_REPORTS)/6_eco_top.txt
	$(TOP_ORFS) do-gds
