# ------------------------------------------------------------------------
# views.mk
# Hand-off views of the block and its partition
# ------------------------------------------------------------------------

# Run from the repository root: make -f tools/views.mk TARGET

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON      ?= python3
GDS_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
LAYPNR      := $(shell command -v laypnr)

export SIGNOFF_SDC_TCL ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# ------------------------------------------------------------------------
# Inputs: final databases and sign-off runs of both levels
# ------------------------------------------------------------------------

TOP_BUILD    ?= $(ROOT)/build/bhs_top
PORT_BUILD   ?= $(ROOT)/build/bhs_port
VARIANT      ?= base
TOP_RESULTS  := $(TOP_BUILD)/orfs/results/ihp-sg13g2/bhs_top/$(VARIANT)
PORT_RESULTS := $(PORT_BUILD)/orfs/results/ihp-sg13g2/bhs_port/$(VARIANT)
TOP_SIGNOFF  := $(TOP_BUILD)/signoff
PORT_SIGNOFF := $(PORT_BUILD)/signoff

TOP_ODB      := $(TOP_RESULTS)/6_final.odb
TOP_DEF      := $(TOP_RESULTS)/6_final.def
TOP_GDS      := $(TOP_RESULTS)/6_final.gds
TOP_NETLIST  := $(TOP_RESULTS)/6_final.v
PORT_DEF     := $(PORT_RESULTS)/6_final.def
PORT_NETLIST := $(PORT_RESULTS)/6_final.v
PORT_VIEWS   := $(PORT_BUILD)/views

CELL_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOT_SRAM    := RM_IHPSG13_1P_256x32_c2_bm_bist
DWELL_SRAM   := RM_IHPSG13_1P_256x64_c2_bm_bist

# The views are built on levels that are already routed and signed off.
# A missing file names the make target that builds it.
need = @for file in $(1); do test -r $$file || { echo "missing $$file ($(2))"; exit 1; }; done

# ------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------

VIEWS   := $(ROOT)/build/views
WORK    := $(VIEWS)/work
CHECKS  := $(VIEWS)/checks
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The kit characterizes the SRAMs' fast corner at -55 C, and the
# partition's own views carry short corner names.
SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C   := typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
PORT_CORNER_slow_1p08V_125C := slow
PORT_CORNER_typ_1p20V_25C   := typ
PORT_CORNER_fast_1p32V_m40C := fast

corner_libs = $(CELL_DIR)/lib/sg13g2_stdcell_$(1).lib \
              $(SRAM_DIR)/lib/$(SLOT_SRAM)_$(SRAM_CORNER_$(1)).lib \
              $(SRAM_DIR)/lib/$(DWELL_SRAM)_$(SRAM_CORNER_$(1)).lib \
              $(ROOT)/views/bhs_phy_$(1).lib \
              $(PORT_VIEWS)/bhs_port_$(PORT_CORNER_$(1)).lib

GDS_OUT     := $(VIEWS)/gds/bhs_top.gds
LEF_OUT     := $(VIEWS)/lef/bhs_top.lef $(VIEWS)/lef/bhs_port.lef
LIB_OUT     := $(foreach corner,$(CORNERS),$(VIEWS)/lib/bhs_top_$(corner).lib $(VIEWS)/lib/bhs_port_$(corner).lib)
NETLIST_OUT := $(VIEWS)/verilog/bhs_top.v $(VIEWS)/verilog/bhs_port.v
SPEF_OUT    := $(foreach corner,$(CORNERS),$(VIEWS)/spef/bhs_top_$(corner).spef $(VIEWS)/spef/bhs_port_$(corner).spef)
SDC_NAMES   := bhs_top_func.sdc bhs_top_shift.sdc bhs_port_func.sdc bhs_port_shift.sdc
SDC_OUT     := $(addprefix $(VIEWS)/sdc/,$(SDC_NAMES))
SPARES_OUT  := $(VIEWS)/spares/bhs_top_spares.txt $(VIEWS)/spares/bhs_port_spares.txt

.PHONY: all inputs gds lef liberty netlist spef sdc spares check-bad clean
all: gds lef liberty netlist spef sdc spares
	cd $(VIEWS) && sha256sum $(patsubst $(VIEWS)/%,%,$(GDS_OUT) $(LEF_OUT) $(LIB_OUT) $(NETLIST_OUT) \
	    $(SPEF_OUT) $(SDC_OUT) $(SPARES_OUT)) > SHA256SUMS
	@echo "views in $(VIEWS)"

# ------------------------------------------------------------------------
# Sign-off runs that the parasitics come from
# ------------------------------------------------------------------------

$(CHECKS)/signoff_top.txt: $(TOP_DEF) $(TOP_GDS) $(TOP_SIGNOFF)/report.json
	mkdir -p $(CHECKS)
	$(PYTHON) $(ROOT)/scripts/views/check_signoff_run.py --report $(TOP_SIGNOFF)/report.json --root $(ROOT) \
	    --file $(TOP_DEF) --file $(TOP_GDS) | tee $@.part
	mv $@.part $@

$(CHECKS)/signoff_port.txt: $(PORT_DEF) $(PORT_SIGNOFF)/report.json
	mkdir -p $(CHECKS)
	$(PYTHON) $(ROOT)/scripts/views/check_signoff_run.py --report $(PORT_SIGNOFF)/report.json --root $(ROOT) \
	    --file $(PORT_DEF) | tee $@.part
	mv $@.part $@

inputs:
	$(call need,$(TOP_ODB) $(TOP_DEF) $(TOP_GDS) $(TOP_NETLIST),make top)
	$(call need,$(PORT_DEF) $(PORT_NETLIST) $(foreach corner,slow typ fast,$(PORT_VIEWS)/bhs_port_$(corner).lib) \
	    $(PORT_VIEWS)/bhs_port.lef,make port)
	$(call need,$(TOP_SIGNOFF)/report.json $(PORT_SIGNOFF)/report.json \
	    $(foreach corner,$(CORNERS),$(TOP_SIGNOFF)/parasitics/$(corner).spef $(PORT_SIGNOFF)/parasitics/$(corner).spef),make signoff)

# ------------------------------------------------------------------------
# GDS: the flow's merged layout, checked against the netlists
# ------------------------------------------------------------------------

gds: inputs $(GDS_OUT)

$(GDS_OUT): $(TOP_GDS) $(TOP_NETLIST) $(PORT_NETLIST) $(CHECKS)/signoff_top.txt
	mkdir -p $(dir $@) $(CHECKS)
	$(GDS_PYTHON) $(ROOT)/scripts/views/check_gds.py --gds $(TOP_GDS) --top bhs_top \
	    --netlist $(TOP_NETLIST) --netlist $(PORT_NETLIST) --macro bhs_port --macro $(SLOT_SRAM) \
	    --macro $(DWELL_SRAM) --black-box bhs_phy | tee $(CHECKS)/gds.txt
	cp $(TOP_GDS) $@

# ------------------------------------------------------------------------
# LEF: laypnr's abstract, supply layer opened at the straps and checked
# ------------------------------------------------------------------------

lef: inputs $(LEF_OUT)

$(VIEWS)/lef/bhs_top.lef: $(TOP_ODB) $(TOP_NETLIST)
	mkdir -p $(dir $@) $(WORK) $(CHECKS)
	env VIEWS_ODB=$(TOP_ODB) VIEWS_LEF=$(WORK)/bhs_top_abstract.lef VIEWS_SUPPLY_PINS=$(WORK)/bhs_top_supply.txt \
	    $(LAYPNR) -exit $(ROOT)/scripts/views/write_abstract.tcl > $(WORK)/abstract.log 2>&1
	$(PYTHON) $(ROOT)/scripts/views/finish_lef.py --lef $(WORK)/bhs_top_abstract.lef \
	    --supply-pins $(WORK)/bhs_top_supply.txt --supply-layer TopMetal2 -o $(WORK)/bhs_top.lef \
	    --note "Abstract of bhs_top, written from the routed database by the router and scripts/views."
	$(PYTHON) $(ROOT)/scripts/views/check_lef.py --lef $(WORK)/bhs_top.lef --netlist $(TOP_NETLIST) --top bhs_top \
	    --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --supply-layer TopMetal2 | tee $(CHECKS)/lef.txt
	cp $(WORK)/bhs_top.lef $@

$(VIEWS)/lef/bhs_port.lef: $(PORT_VIEWS)/bhs_port.lef
	mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------
# Liberty: one laypnr session a corner, sign-off parasitics
# ------------------------------------------------------------------------

# With several corners loaded the fast model takes slow delays, and
# set_driving_cell names the slow library and would enter every arc.
liberty: inputs $(LIB_OUT)

$(WORK)/bhs_top_views.sdc: $(ROOT)/constraints/bhs_top_func.sdc
	mkdir -p $(WORK)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/lib/bhs_top_%.lib: $(TOP_ODB) $(TOP_SIGNOFF)/parasitics/%.spef $(WORK)/bhs_top_views.sdc \
                            $(CHECKS)/signoff_top.txt $(ROOT)/scripts/views/write_timing_model.tcl
	mkdir -p $(dir $@) $(CHECKS)
	env VIEWS_ODB=$(TOP_ODB) VIEWS_LIBS="$(call corner_libs,$*)" \
	    VIEWS_SPEF=$(TOP_SIGNOFF)/parasitics/$*.spef VIEWS_SDC=$(WORK)/bhs_top_views.sdc \
	    VIEWS_LIBRARY=bhs_top_$* VIEWS_LIB_OUT=$(WORK)/bhs_top_$*.lib VIEWS_PHY_PORTS=$(WORK)/phy_ports_$*.txt \
	    $(LAYPNR) -exit $(ROOT)/scripts/views/write_timing_model.tcl > $(WORK)/liberty_$*.log 2>&1
	! grep -E '^(Error|\[ERROR)' $(WORK)/liberty_$*.log
	$(PYTHON) $(ROOT)/scripts/views/finish_liberty.py --lib $(WORK)/bhs_top_$*.lib --netlist $(TOP_NETLIST) \
	    --top bhs_top --phy-ports $(WORK)/phy_ports_$*.txt -o $@ \
	    --source "corner $*, routed database with the sign-off run's parasitics, functional mode" \
	    | tee $(CHECKS)/liberty_$*.txt

# The partition's own views, each corner written in its own session by
# its flow, are the ones that the top was built and signed off with.
.SECONDEXPANSION:
$(VIEWS)/lib/bhs_port_%.lib: $$(PORT_VIEWS)/bhs_port_$$(PORT_CORNER_$$*).lib
	mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ------------------------------------------------------------------------

netlist: inputs $(NETLIST_OUT)

$(VIEWS)/verilog/bhs_top.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/verilog/bhs_port.v: $(PORT_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

spef: inputs $(SPEF_OUT)

$(VIEWS)/spef/bhs_top_%.spef: $(TOP_SIGNOFF)/parasitics/%.spef $(CHECKS)/signoff_top.txt
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/spef/bhs_port_%.spef: $(PORT_SIGNOFF)/parasitics/%.spef $(CHECKS)/signoff_port.txt
	mkdir -p $(dir $@)
	cp $< $@

sdc: $(SDC_OUT)

$(VIEWS)/sdc/%.sdc: $(ROOT)/constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------
# Spare cells: every cell of each level with its place, clock and reset,
# written by the spare check on the final layout
# ------------------------------------------------------------------------

spares: inputs $(SPARES_OUT)

$(VIEWS)/spares/bhs_top_spares.txt: $(TOP_DEF)
	mkdir -p $(dir $@)
	$(PYTHON) $(ROOT)/scripts/check_spares.py --def $< --config $(ROOT)/flow/bhs_top/config.mk \
	    --used $(ROOT)/flow/bhs_top/spares_used.txt --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --list $@

$(VIEWS)/spares/bhs_port_spares.txt: $(PORT_DEF)
	mkdir -p $(dir $@)
	$(PYTHON) $(ROOT)/scripts/check_spares.py --def $< --config $(ROOT)/flow/bhs_port/config.mk \
	    --used $(ROOT)/flow/bhs_port/spares_used.txt --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --list $@

# ------------------------------------------------------------------------
# Checks on bad inputs
# ------------------------------------------------------------------------

BAD := $(VIEWS)/bad

# The router's own abstract closes the supply layer over the straps, and
# a copy of the finished one has hop_strobe moved off the west edge. A
# copy of the GDS loses one partition, and the partition's timing model
# stands in for the block's. Each check must fail.
check-bad: $(VIEWS)/lef/bhs_top.lef $(VIEWS)/lib/bhs_top_slow_1p08V_125C.lib
	mkdir -p $(BAD)
	! $(PYTHON) $(ROOT)/scripts/views/check_lef.py --lef $(WORK)/bhs_top_abstract.lef --netlist $(TOP_NETLIST) \
	    --top bhs_top --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --supply-layer TopMetal2 \
	    | tee $(BAD)/lef_unopened.txt
	grep -q "^obstruction TopMetal2 .* FAIL" $(BAD)/lef_unopened.txt
	$(PYTHON) -c "import re, sys; text, count = re.subn(r'(  PIN hop_strobe\n.*?RECT\s+)[-\d.]+', r'\g<1>40.000', open(sys.argv[1]).read(), count=1, flags=re.S); assert count == 1; open(sys.argv[2], 'w').write(text)" \
	    $(VIEWS)/lef/bhs_top.lef $(BAD)/bhs_top_moved.lef
	! $(PYTHON) $(ROOT)/scripts/views/check_lef.py --lef $(BAD)/bhs_top_moved.lef --netlist $(TOP_NETLIST) \
	    --top bhs_top --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --supply-layer TopMetal2 \
	    | tee $(BAD)/lef_moved.txt
	grep -q "^pin hop_strobe .* FAIL" $(BAD)/lef_moved.txt
	$(GDS_PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); victim = next(inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == 'bhs_port'); victim.delete(); layout.write(sys.argv[2])" \
	    $(TOP_GDS) $(BAD)/bhs_top_short.gds
	! $(GDS_PYTHON) $(ROOT)/scripts/views/check_gds.py --gds $(BAD)/bhs_top_short.gds --top bhs_top \
	    --netlist $(TOP_NETLIST) --netlist $(PORT_NETLIST) --macro bhs_port --black-box bhs_phy | tee $(BAD)/gds.txt
	grep -q "^instances of bhs_port .* FAIL" $(BAD)/gds.txt
	! $(PYTHON) $(ROOT)/scripts/views/finish_liberty.py --lib $(PORT_VIEWS)/bhs_port_slow.lib --netlist $(TOP_NETLIST) \
	    --top bhs_top --phy-ports $(WORK)/phy_ports_slow_1p08V_125C.txt --source "partition in place of the top" \
	    -o $(BAD)/bhs_top_wrong.lib | tee $(BAD)/liberty.txt
	grep -q "^timing model .* FAIL  cells bhs_port" $(BAD)/liberty.txt
	@echo "abstract, GDS and timing model checks failed on the bad inputs, as they must"

clean:
	rm -rf $(VIEWS)
