# ------------------------------------------------------------------------
# flow.mk
# Synthesis, place and route and equivalence invocations
# ------------------------------------------------------------------------

# Run from the repository root: make -f tools/flow.mk TARGET

SHELL       := /bin/bash
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN      ?= bhs_port
TAPS        ?= 5
NUM_CORES   ?= 4
BUILD       ?= $(ROOT)/build/bhs_port
PYTHON      ?= python3

export SIGNOFF_SDC_TCL := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export NUM_CORES
LAYPNR      := $(shell command -v laypnr)

# ------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------

SYNTH_OUT            := $(BUILD)/synth_taps$(TAPS)
NETLIST              := $(SYNTH_OUT)/$(DESIGN).v
WORK_HOME            := $(BUILD)/orfs
RESULTS              := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base
LOGS                 := $(WORK_HOME)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS              := $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/base
DESIGN_CONFIG        := $(ROOT)/flow/$(DESIGN)/config.mk
PLATFORM_DIR         := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_NETLIST_FILES  := $(NETLIST)
include $(DESIGN_CONFIG)

# The partition's clock tree is laid by its pre-CTS hook, so laypnr's tree
# builder only keeps it and adds no rule of its own.
ifeq ($(DESIGN),bhs_port)
export CTS_ARGS := -keep_tree -apply_ndr none
endif

# The design's files come from its description once that exists.
DESIGN_JSON := $(ROOT)/designs/$(DESIGN).json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON)))
else
RTL_FILES ?= $(PARTITION_RTL_FILES)
endif

# ------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------

SYNTH_MACRO_LIBS := $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SYNTH_DONT_USE   := $(DONT_USE_CELLS) sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILE) $(ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_OUT)
	cd $(SYNTH_OUT) && env DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(SYNTH_OUT) TAPS=$(TAPS) \
	    VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	    SLOW_LIB_FILES="$(filter-out $(SYNTH_MACRO_LIBS),$(SLOW_LIB_FILES))" \
	    SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	    gatesyn $(ROOT)/tools/synth.tcl 2>&1 | tee $(SYNTH_OUT)/synth.log; test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------
# Floorplan figures
# ------------------------------------------------------------------------

.PHONY: floorplan-include
floorplan-include:
	$(PYTHON) $(ROOT)/flow/floorplan/$(DESIGN)_floorplan.py \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --sram-lef $(ADDITIONAL_LEFS) \
	    --die $(DIE_AREA) --core $(CORE_AREA) -o $(FLOORPLAN_INCLUDE)

# ------------------------------------------------------------------------
# Place and route (laypnr under the stock flow)
# ------------------------------------------------------------------------

# The netlist is ours, so the flow's synthesis outputs are taken as made.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
       WORK_HOME=$(WORK_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
       SYNTH_NETLIST_FILES=$(NETLIST) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The stock flow remakes a stage when its database is older than its
# inputs, but it does not see the hooks and settings. Their content is
# hashed, and a change starts the flow again from the netlist database.
FLOW_INPUTS := $(DESIGN_CONFIG) $(sort $(filter-out $(ROOT)/flow/scripts/top_%,$(wildcard $(ROOT)/flow/scripts/*.tcl))) \
               $(sort $(wildcard $(ROOT)/flow/floorplan/$(DESIGN)_floorplan.*))

# The layout flow's constraints, where the design gives its own
LAYOUT_SDC := $(if $(FLOW_SDC_FILE),$(FLOW_SDC_FILE),$(SDC_FILE))

# Copied only when changed, so that a later stage goes on from the saved
# databases. make takes the copies as old (-o), so a new netlist or SDC
# removes the database read from it, and every later stage is made again.
.PHONY: netlist-in
netlist-in: $(NETLIST)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || \
	    { cp $(NETLIST) $(RESULTS)/1_2_yosys.v && rm -f $(RESULTS)/1_synth.odb; }
	cmp -s $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc || \
	    { cp $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc && rm -f $(RESULTS)/1_synth.odb; }
	cat $(FLOW_INPUTS) | sha256sum > $(RESULTS)/flow_inputs.sha256.new
	cmp -s $(RESULTS)/flow_inputs.sha256.new $(RESULTS)/flow_inputs.sha256 || \
	    { mv $(RESULTS)/flow_inputs.sha256.new $(RESULTS)/flow_inputs.sha256 && rm -f $(RESULTS)/1_synth.odb; }
	rm -f $(RESULTS)/flow_inputs.sha256.new

.PHONY: floorplan place cts grt route finish
floorplan place cts grt: netlist-in
	$(ORFS) $@

finish: route
	$(ORFS) finish

# Routing ends with the post-route repair of flow/scripts/eco_route.tcl,
# whose database stands in for the flow's routed one. It is made again
# only when the routed database or the script changes.
route: netlist-in
	$(ORFS) route
	$(MAKE) -f $(ROOT)/tools/flow.mk eco

ECO_SCRIPT := $(ROOT)/flow/scripts/eco_route.tcl

.PHONY: eco
eco: $(RESULTS)/5_4_eco.odb
	cmp -s $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb || cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	head -6 $(REPORTS)/5_4_eco.txt

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPT)
	$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco

# Post-route stage on a bad router report
ECO_BAD         := $(ROOT)/build/eco_route_bad
ECO_BAD_HOME    := $(ECO_BAD)/orfs
ECO_BAD_RESULTS := $(ECO_BAD_HOME)/results/ihp-sg13g2/$(DESIGN)/base
ECO_BAD_REPORTS := $(ECO_BAD_HOME)/reports/ihp-sg13g2/$(DESIGN)/base
ECO_BAD_LINES   := violation type: Metal Spacing\n\tsrcs: net:no_such_net\n\tbbox = (20.0000, 20.0000) - (20.6400, 20.3800) on Layer Metal2\n

# The routed partition is copied into a work home of its own, and its own
# router report gains one violation on a net that it does not hold. The
# stage must stop there, ahead of any routing, and write no database.
.PHONY: eco-route-bad
eco-route-bad:
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD_RESULTS) $(ECO_BAD_REPORTS)
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc $(ECO_BAD_RESULTS)/
	cp $(REPORTS)/5_route_drc.rpt $(ECO_BAD_REPORTS)/
	printf '$(ECO_BAD_LINES)' >> $(ECO_BAD_REPORTS)/5_route_drc.rpt
	! $(ORFS) WORK_HOME=$(ECO_BAD_HOME) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco > $(ECO_BAD)/eco.log 2>&1
	grep "router report names net no_such_net, which the database does not hold" $(ECO_BAD)/eco.log
	! test -e $(ECO_BAD_RESULTS)/5_4_eco.odb
	@echo "post-route stage stopped on a net that the database does not hold, as it must"

# Steps by name, as do-3_3_place_gp
do-%:
	$(ORFS) do-$*

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME)

# ------------------------------------------------------------------------
# Views for the top (laypnr)
# ------------------------------------------------------------------------

VIEWS := $(BUILD)/views
include $(ROOT)/tools/partition_views.mk

.PHONY: views
views: finish
	$(partition_views)

.PHONY: all
all: views clock-figures $(RESULTS)/3_place.def

# ------------------------------------------------------------------------
# Clock figures for the top's balance (signoff extraction, sta)
# ------------------------------------------------------------------------

# The top aims its clock groups at the mean arrival of the partition's
# port registers, read on the partition's sign-off extraction, since the
# flow's own extraction reads the partition's tree faster. The sign-off
# command extracts the routed partition alone into a folder of its own,
# and the timer gives the figures over the transition at the clk pin.
EXTRACTION    := $(BUILD)/extraction
SIGNOFF_CONFIG ?= $(ROOT)/signoff/$(DESIGN).toml
CLOCK_FIGURES := $(VIEWS)/$(DESIGN)_clock.txt
FIGURES_LIBS  := $(filter %_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))

.PHONY: clock-figures
clock-figures: $(CLOCK_FIGURES)

$(CLOCK_FIGURES): $(RESULTS)/6_final.odb $(ROOT)/flow/scripts/$(DESIGN)_clock_figures.tcl $(SDC_FILE)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 2 --out $(EXTRACTION) > $(BUILD)/extraction.log 2>&1; \
	    status=$$?; tail -n 1 $(BUILD)/extraction.log; test $$status -eq 0
	mkdir -p $(VIEWS)
	env FIGURES_LIBS="$(FIGURES_LIBS)" FIGURES_NETLIST=$(RESULTS)/6_final.v \
	    FIGURES_SPEF=$(EXTRACTION)/parasitics/slow_1p08V_125C.spef FIGURES_SDC=$(SDC_FILE) FIGURES_OUT=$@.new \
	    sta -no_init -exit $(ROOT)/flow/scripts/$(DESIGN)_clock_figures.tcl 2>&1 | grep -v "^Warning" \
	    | tee $(BUILD)/clock_figures.log; test $${PIPESTATUS[0]} -eq 0
	grep -q "^partition clock figures PASS" $(BUILD)/clock_figures.log
	mv $@.new $@

# ------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------

# Counted as the flow's REMOVE_ABC_BUFFERS would leave them: buffers apart.
.PHONY: counts
counts: $(NETLIST)
	cd $(SYNTH_OUT) && gatesyn counts $(addprefix --lib ,$(SLOW_LIB_FILES)) --top $(DESIGN) \
	    -o $(SYNTH_OUT)/counts.txt $(NETLIST)
	$(PYTHON) $(ROOT)/tools/count_cells.py $(SYNTH_OUT)/counts.txt | tee $(SYNTH_OUT)/cell_summary.txt

# ------------------------------------------------------------------------
# Placed timing (laypnr)
# ------------------------------------------------------------------------

.PHONY: timing
timing:
	env PLACED_ODB=$(RESULTS)/3_place.odb SDC_FILE=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(LAYPNR) -exit $(ROOT)/flow/scripts/report_placed_timing.tcl 2>&1 | tee $(REPORTS)/placed_timing.rpt

# ------------------------------------------------------------------------
# CI pieces
# ------------------------------------------------------------------------

GP_ODB := $(RESULTS)/3_3_place_gp.odb
CI_OUT := $(BUILD)/ci

# Flow through global placement, then fail on what the logs and the
# database show: unmatched constraints, unconstrained endpoints, illegal
# macros and open supplies. The database is timed with the functional
# constraints, as sign-off times it: the layout flow's own leave the scan
# enable free and untimed, which would count every scan input unconstrained.
.PHONY: ci-flow
ci-flow: netlist-in
	mkdir -p $(CI_OUT)
	$(ORFS) $(GP_ODB)
	! grep -h "\[ERROR" $(LOGS)/[123]_*.log
	env CHECK_ODB=$(GP_ODB) SDC_FILE=$(SDC_FILE) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(LAYPNR) -exit $(ROOT)/flow/scripts/ci_checks.tcl 2>&1 | tee $(CI_OUT)/checks.log; \
	    test $${PIPESTATUS[0]} -eq 0
	grep -q "CI CHECKS PASSED" $(CI_OUT)/checks.log
	@if grep -h "not found" $(CI_OUT)/checks.log $(LOGS)/[123]_*.log; then \
	    echo "sdc names match              FAIL"; exit 1; fi
	@echo "sdc names match              PASS"

# ------------------------------------------------------------------------
# Equivalence of the global placement netlist (eqcheck)
# ------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQ_DIR     := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eqcheck
EQ_IN      := $(EQ_DIR)/in
EQ_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SYNTH_MACRO_LIBS)
EQ_WALL_S  ?= 420

.PHONY: ci-equivalence
ci-equivalence:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_IN)
	cp $(EQ_LIBS) $(EQ_IN)/
	cp -r $(SYNTH_OUT)/stages $(EQ_IN)/stages
	cd $(EQ_DIR) && gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) -G TAPS=$(TAPS) \
	    --remove-port scan_out --findings $(EQ_IN)/findings.txt -o $(EQ_IN)/ref.v $(RTL_FILES)
	env CHECK_ODB=$(GP_ODB) NETLIST_OUT=$(EQ_IN)/placed.v \
	    $(LAYPNR) -exit $(ROOT)/flow/scripts/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1
	$(PYTHON) $(ROOT)/tools/eqcheck_prep.py --top $(DESIGN) --remove scan_out \
	    --netlist $(EQ_IN)/placed.v --libs $(notdir $(EQ_LIBS)) --wall $(EQ_WALL_S) \
	    --threads $(NUM_CORES) --findings $(EQ_IN)/findings.txt --folder $(EQ_DIR)
	cd $(EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee $(EQ_DIR)/eqcheck.log; test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------
# Early sign-off of the placed partition
# ------------------------------------------------------------------------

# laypnr's database is handed on as DEF, which signoff and openroad read.
%.def: %.odb
	env CHECK_ODB=$< DEF_OUT=$@ $(LAYPNR) -exit $(ROOT)/flow/scripts/write_def.tcl > $@.log 2>&1

.PHONY: ci-early
ci-early: $(GP_ODB:.odb=.def)
	cd $(ROOT) && signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml --early $(GP_ODB:.odb=.def) --out $(BUILD)/early

# ------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------

CHECK_DEF ?= $(GP_ODB:.odb=.def)

.PHONY: ci-floorplan
ci-floorplan: $(CHECK_DEF)
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --def $(CHECK_DEF) --config $(DESIGN_CONFIG) \
	    --floorplan $(FLOORPLAN_INCLUDE) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
	$(PYTHON) $(ROOT)/scripts/check_spares.py --def $(CHECK_DEF) --config $(DESIGN_CONFIG) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: ci
ci: ci-flow ci-equivalence ci-floorplan ci-early

# ------------------------------------------------------------------------
# Pictures (openroad)
# ------------------------------------------------------------------------

IMAGE_ENV = env QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
            SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)"

.PHONY: image image-routed
image: $(RESULTS)/3_place.def
	$(IMAGE_ENV) IMAGE_DEF=$< IMAGE_OUT=$(BUILD)/bhs_port_placed.png IMAGE_WIDTH=440 \
	    openroad -exit $(ROOT)/flow/scripts/save_image.tcl > $(BUILD)/image.log 2>&1
	$(PYTHON) -c "import os; print(os.path.getsize('$(BUILD)/bhs_port_placed.png'), 'bytes')"

image-routed: $(RESULTS)/6_final.def
	$(IMAGE_ENV) IMAGE_DEF=$< IMAGE_OUT=$(BUILD)/bhs_port_routed.png IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH) \
	    openroad -exit $(ROOT)/flow/scripts/save_image.tcl > $(BUILD)/image_routed.log 2>&1
	$(PYTHON) -c "import os; print(os.path.getsize('$(BUILD)/bhs_port_routed.png'), 'bytes')"

ROUTED_IMAGE_WIDTH ?= 440
