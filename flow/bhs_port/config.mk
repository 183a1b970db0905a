# ------------------------------------------------------------------------
# config.mk
# Port partition settings for the flow
# ------------------------------------------------------------------------

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

export DESIGN_NAME     = bhs_port
export DESIGN_NICKNAME = bhs_port
export PLATFORM        = ihp-sg13g2
export SDC_FILE        = $(FLOW_ROOT)/constraints/bhs_port_func.sdc

# Synthesis reads the functional constraints; the layout flow reads them
# with the scan enable free, so that shift paths get hold repair.
export FLOW_SDC_FILE   = $(FLOW_ROOT)/constraints/bhs_port_flow.sdc
export PORT_FUNC_SDC   = $(SDC_FILE)

# Partition RTL, until the design description lists it
PARTITION_RTL = bhs_port bhs_bus_capture bhs_route bhs_slot_buffer bhs_fir \
                bhs_port_cfg bhs_sram_256x32 bhs_clock_gate bhs_sync
export PARTITION_RTL_FILES = $(foreach module,$(PARTITION_RTL),$(FLOW_ROOT)/rtl/$(module).sv)

# The netlist comes from our own synthesis step, so the flow's Verilog list
# only feeds its dependency rules.
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SYNTH_NETLIST_FILES ?=

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

SRAM_NAME := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# Die and core follow from the SRAM stack, the north pins and 52% utilization;
# flow/floorplan/bhs_port_floorplan.py derives the rest of the plan.
export DIE_AREA   = 0 0 825.12 748.44
export CORE_AREA  = 4.80 3.78 820.32 744.66

export FLOORPLAN_INCLUDE  = $(FLOW_ROOT)/flow/floorplan/bhs_port_floorplan.tcl
export MAKE_TRACKS        = $(FLOW_ROOT)/flow/scripts/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/bhs_port_floorplan.tcl
export MACRO_PLACE_HALO   = 10 10
export PDN_TCL            = $(FLOW_ROOT)/flow/scripts/bhs_port_pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

export PLACE_DENSITY                = 0.60
export GPL_TIMING_DRIVEN            = 0
export GPL_ROUTABILITY_DRIVEN       = 1
export POST_GLOBAL_PLACE_TCL        = $(FLOW_ROOT)/flow/scripts/bhs_port_post_global_place.tcl
export SCAN_CHAINS                  = 2
export SCAN_SKIP_PATTERNS           = *.meta*

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Clusters are placed after global placement (specification, section 13.2).
# A 3 x 2 grid of tiles over the core, and two clusters on each clock of
# each logic group.
export SPARE_MIX             = sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_tiehi 2 sg13g2_tielo 2
export SPARE_TIE_HIGH        = nand2_1 a21oi_1 o21ai_1 mux2_1 buf_4
export SPARE_TILE_UM         = 272.0 371.0
export SPARE_GROUPS          = fir u_fir.* fir_output u_fir.out_data* buffer u_buffer.* route u_route.* capture u_capture.* config u_cfg.*
export SPARE_GROUP_CLUSTERS  = 2
export SPARE_GROUP_MARGIN_UM = 100
export SPARE_CLEARANCE_UM    = 10
export SPARE_REACH_UM        = 280

# The gap beside the SRAM stack carries all 184 north nets, so no cluster
# stands in it from the lower SRAM's south edge up.
export SPARE_KEEPOUT_UM      = 421.44 438.48 547.20 748.44

# ------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------

# The tree is laid by the hook from the placement, every register the
# same number of stages behind the pin. The make include tells the tree
# builder to keep it.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/bhs_port_clock_tree.tcl

# Timing is repaired in the hook, after the constraints are read again on
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/scripts/bhs_port_post_cts.tcl
export PORT_SDC_FILE          = $(FLOW_SDC_FILE)

# The flow times with the platform's Liberty, which reads the FIR's long
# paths up to 0.30 ns faster than the kit's Liberty that flat timing
# reads. The first 3.1 layout met setup here by 0.21 ns and missed it flat
# by 0.072 ns on the accumulator, so setup repairs aim 0.3 ns further.
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.3
export SKIP_REPORT_METRICS    = 0

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export FASTROUTE_TCL        = $(FLOW_ROOT)/flow/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/bhs_port_pre_grt.tcl

# Decap cells break the kit's Metal1 spacing rule, so rows get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
