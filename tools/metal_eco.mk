# ------------------------------------------------------------------------
# metal_eco.mk
# Metal-only ECO of both levels onto the spare cells
# ------------------------------------------------------------------------

# Run from the repository root: make -f tools/metal_eco.mk TARGET

SHELL        := /bin/bash
ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON       ?= python3
TAPS         := 5
NUM_CORES    ?= 8

# ------------------------------------------------------------------------
# Base, change and folders
# ------------------------------------------------------------------------

ECO_PATCHES ?= $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_OUT     ?= $(ROOT)/build
OUT         := $(abspath $(ECO_OUT))
SRC         := $(OUT)/eco/src

PORT_BASE    := $(ROOT)/build/bhs_port
TOP_BASE     := $(ROOT)/build/bhs_top
PORT_BASE_RESULTS := $(PORT_BASE)/orfs/results/ihp-sg13g2/bhs_port/base
TOP_BASE_RESULTS  := $(TOP_BASE)/orfs/results/ihp-sg13g2/bhs_top/base

PORT_BUILD   := $(OUT)/bhs_port_metal_eco
TOP_BUILD    := $(OUT)/bhs_top_metal_eco
PORT_WORK    := $(PORT_BUILD)/orfs
TOP_WORK     := $(TOP_BUILD)/orfs
PORT_RESULTS := $(PORT_WORK)/results/ihp-sg13g2/bhs_port/metal_eco
TOP_RESULTS  := $(TOP_WORK)/results/ihp-sg13g2/bhs_top/metal_eco

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PORT_LIBS    := $(CELL_LIB) $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_LIBS     := $(CELL_LIB) $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(PORT_BASE)/views/bhs_port_slow.lib $(ROOT)/views/bhs_phy_slow_1p08V_125C.lib

rtl_files = $(addprefix $(SRC)/,$(shell $(PYTHON) -c "import json,sys; print(' '.join(f for f in json.load(open(sys.argv[1]))['files'] if f.startswith('rtl/')))" $(ROOT)/designs/$(1).json))
reach     = $(shell sed -n 's/^export SPARE_REACH_UM *= *//p' $(ROOT)/flow/$(1)/config.mk)

include $(ROOT)/tools/metal_route.mk

.PHONY: all src port top port-synth port-map port-proof port-route port-views port-equivalence
.PHONY: top-synth top-map top-proof top-route top-equivalence used-lists map-bad proof-bad

all: port top used-lists

# ------------------------------------------------------------------------
# Patched copy of the sources, as the functional ECO stage makes it
# ------------------------------------------------------------------------

src:
	$(MAKE) -f $(ROOT)/tools/eco.mk src ECO_OUT=$(OUT) ECO_PATCHES="$(ECO_PATCHES)"

# ------------------------------------------------------------------------
# Mapping onto the spares and its proof (gatesyn, eqcheck)
# ------------------------------------------------------------------------

# $(call metal_map,LEVEL,BASE_RESULTS,NEW_NETLIST,LIBS,OUT_FOLDER)
define metal_map
mkdir -p $(5)
$(PYTHON) $(ROOT)/flow/eco/metal_map.py --base $(2)/6_final.v --def $(2)/6_final.def --new $(3) --top $(1) \
    --liberty $(4) --reach $(call reach,$(1)) --out $(5)
endef

# The mapped netlist against the patched RTL's synthesis, scan outputs
# left out of both, registers paired by function from a reset, since the
# spare registers keep their names.
# $(call metal_proof,LEVEL,GOLDEN,CANDIDATE,LIBS,FOLDER,CLOCKS,RESETS)
define metal_proof
rm -rf $(5) && mkdir -p $(5)/in $(5)/golden $(5)/candidate
cp $(4) $(5)/in/
perl -0pe 's/\.scan_out\(\{[^}]*\}\)/.scan_out()/g' $(2) > $(5)/golden/netlist.v
perl -0pe 's/\.scan_out\(\{[^}]*\}\)/.scan_out()/g' $(3) > $(5)/candidate/netlist.v
$(PYTHON) $(ROOT)/tools/eqcheck_prep.py --top $(1) --remove scan_out --netlist $(5)/golden/netlist.v \
    --libs none --findings none --folder $(5)/golden
$(PYTHON) $(ROOT)/tools/eqcheck_prep.py --top $(1) --remove scan_out --netlist $(5)/candidate/netlist.v \
    --libs none --findings none --folder $(5)/candidate
cp $(5)/golden/net.v $(5)/in/golden.v
cp $(5)/candidate/net.v $(5)/in/candidate.v
{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'in/$(notdir $(lib))'))]"; \
  echo "mode: reset"; \
  echo "registers: free"; \
  echo "clock: [$(6)]"; \
  echo "reset: {$(7)}"; \
  echo "reset_cycles: 2"; \
  echo "constants: {scan_en: 0}"; \
  echo "golden_x: free"; \
  echo "three_state: refuse"; \
  echo "control_rule: off"; \
  echo "budget_wall_s: 1200"; \
  echo "threads: 4"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck_run.log'"; } > $(5)/job.yaml
cd $(5) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 1 $(5)/eqcheck.log; exit $$status
endef
comma := ,

# ------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------

PORT_NETLIST := $(PORT_BUILD)/synth_taps$(TAPS)/bhs_port.v
PORT_MAP     := $(PORT_BUILD)/map

port-synth: src
	$(MAKE) -f $(ROOT)/tools/flow.mk synth BUILD=$(PORT_BUILD) RTL_FILES="$(call rtl_files,bhs_port)" NUM_CORES=$(NUM_CORES)

port-map: port-synth
	$(call metal_map,bhs_port,$(PORT_BASE_RESULTS),$(PORT_NETLIST),$(PORT_LIBS),$(PORT_MAP))

port-proof: port-map
	$(call metal_proof,bhs_port,$(PORT_NETLIST),$(PORT_MAP)/mapped.v,$(PORT_LIBS),$(PORT_BUILD)/proof,'clk',rst_n: 0)

port-route: port-proof
	$(call metal_route,$(ROOT)/flow/bhs_port/config.mk,$(PORT_BASE_RESULTS),$(PORT_WORK),$(PORT_MAP)/edits.txt)

# The partition's views as its own flow writes them, one corner a session
RESULTS := $(PORT_RESULTS)
VIEWS   := $(PORT_BUILD)/views
DESIGN  := bhs_port
ORFS     = $(call metal_route_flow,$(ROOT)/flow/bhs_port/config.mk,$(PORT_WORK))
include $(ROOT)/tools/partition_views.mk

port-views: port-route
	$(partition_views)

port-equivalence: port-route
	$(call metal_proof,bhs_port,$(PORT_NETLIST),$(PORT_RESULTS)/6_final.v,$(PORT_LIBS),$(PORT_BUILD)/proof_routed,'clk',rst_n: 0)

port: port-views port-equivalence

# ------------------------------------------------------------------------
# Top, on the metal-only partition
# ------------------------------------------------------------------------

TOP_NETLIST := $(TOP_BUILD)/synth/bhs_top.v
TOP_MAP     := $(TOP_BUILD)/map
TOP_CLOCKS  := 'clk', 'pclk'
TOP_RESETS  := rst_n: 0, presetn: 0
GDS_ALLOW_EMPTY := RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|bhs_phy
TOP_FLOW_ARGS := PORT_GDS=$(PORT_RESULTS)/6_final.gds PORT_LEF=$(VIEWS)/bhs_port.lef \
                 PORT_LIB_SLOW=$(VIEWS)/bhs_port_slow.lib PORT_LIB_FAST=$(VIEWS)/bhs_port_fast.lib \
                 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)'

top-synth: src
	$(MAKE) -f $(ROOT)/tools/top.mk synth BUILD=$(TOP_BUILD) RTL_FILES="$(call rtl_files,bhs_top)"

top-map: top-synth
	$(call metal_map,bhs_top,$(TOP_BASE_RESULTS),$(TOP_NETLIST),$(TOP_LIBS),$(TOP_MAP))

top-proof: top-map
	$(call metal_proof,bhs_top,$(TOP_NETLIST),$(TOP_MAP)/mapped.v,$(TOP_LIBS),$(TOP_BUILD)/proof,$(TOP_CLOCKS),$(TOP_RESETS))

# The partition's abstract must be the released one: a metal-only change
# moves no pin.
top-route: top-proof port-views
	cmp $(PORT_BASE)/views/bhs_port.lef $(VIEWS)/bhs_port.lef
	$(call metal_route,$(ROOT)/flow/bhs_top/config.mk,$(TOP_BASE_RESULTS),$(TOP_WORK),$(TOP_MAP)/edits.txt,$(TOP_FLOW_ARGS))

top-equivalence: top-route
	$(call metal_proof,bhs_top,$(TOP_NETLIST),$(TOP_RESULTS)/6_final.v,$(TOP_LIBS),$(TOP_BUILD)/proof_routed,$(TOP_CLOCKS),$(TOP_RESETS))

top: top-route top-equivalence

# ------------------------------------------------------------------------
# Used lists and the stop on a change that cannot be mapped
# ------------------------------------------------------------------------

# The committed used lists must be the stage's own choice.
used-lists:
	for level in bhs_port bhs_top; do \
	    grep -v '^#' $(ROOT)/flow/$$level/spares_used.txt | sed '/^$$/d' > $(OUT)/$${level}_metal_eco/map/spares_used.committed; \
	    diff $(OUT)/$${level}_metal_eco/map/spares_used.txt $(OUT)/$${level}_metal_eco/map/spares_used.committed || \
	        { echo "flow/$$level/spares_used.txt differs from the stage's choice"; exit 1; }; \
	done
	@echo "used lists match the stage's choice"

# With a reach of 20 um no cluster serves, and the stage must stop.
map-bad: port-synth
	mkdir -p $(PORT_BUILD)/map_bad
	set -o pipefail; ! $(PYTHON) $(ROOT)/flow/eco/metal_map.py --base $(PORT_BASE_RESULTS)/6_final.v \
	    --def $(PORT_BASE_RESULTS)/6_final.def --new $(PORT_NETLIST) --top bhs_port --liberty $(PORT_LIBS) \
	    --reach 20 --out $(PORT_BUILD)/map_bad 2>&1 | tee $(PORT_BUILD)/map_bad/stop.txt
	grep -q "^metal_map: no free spare .* within 20 um" $(PORT_BUILD)/map_bad/stop.txt
	@echo "the stage stopped on a change that it cannot map, as it must"

# The mapped partition with its last changed pin left on the old net must
# fail the proof.
proof-bad: port-map
	! $(MAKE) -f $(ROOT)/tools/metal_eco.mk proof-candidate CANDIDATE=$(PORT_MAP)/mapped_bad.v FOLDER=$(PORT_BUILD)/proof_bad
	grep -q "Verdict: NOT-EQUIVALENT" $(PORT_BUILD)/proof_bad/eqcheck.log
	@echo "the proof refused the mapped netlist with one pin left unchanged, as it must"

.PHONY: proof-candidate
proof-candidate:
	$(call metal_proof,bhs_port,$(PORT_NETLIST),$(CANDIDATE),$(PORT_LIBS),$(FOLDER),'clk',rst_n: 0)
