# ------------------------------------------------------------------------
# config.mk
# Top level settings for the flow
# ------------------------------------------------------------------------

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

export DESIGN_NAME     = bhs_top
export DESIGN_NICKNAME = bhs_top
export PLATFORM        = ihp-sg13g2
export SDC_FILE        = $(FLOW_ROOT)/constraints/bhs_top_flow.sdc
export TOP_FUNC_SDC    = $(FLOW_ROOT)/constraints/bhs_top_func.sdc

# The netlist comes from the project's own synthesis step.
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SYNTH_NETLIST_FILES ?=

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DWELL_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SLOT_SRAM  := RM_IHPSG13_1P_256x32_c2_bm_bist

# The partition's abstract and timing views come from its own run.
PORT_LEF      ?= $(FLOW_ROOT)/build/bhs_port/views/bhs_port.lef
PORT_LIB_SLOW ?= $(FLOW_ROOT)/build/bhs_port/views/bhs_port_slow.lib
PORT_LIB_FAST ?= $(FLOW_ROOT)/build/bhs_port/views/bhs_port_fast.lib
PORT_GDS      ?= $(FLOW_ROOT)/build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.gds

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(DWELL_SRAM).lef \
                         $(SRAM_DIR)/lef/$(SLOT_SRAM).lef \
                         $(FLOW_ROOT)/views/bhs_phy.lef \
                         $(PORT_LEF)
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(DWELL_SRAM).gds \
                         $(SRAM_DIR)/gds/$(SLOT_SRAM).gds \
                         $(PORT_GDS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(DWELL_SRAM)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SLOT_SRAM)_slow_1p08V_125C.lib \
                        $(FLOW_ROOT)/views/bhs_phy_slow_1p08V_125C.lib \
                        $(PORT_LIB_SLOW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(DWELL_SRAM)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SLOT_SRAM)_fast_1p32V_m55C.lib \
                        $(FLOW_ROOT)/views/bhs_phy_fast_1p32V_m40C.lib \
                        $(PORT_LIB_FAST)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# flow/floorplan/top_floorplan.py derives these from the regions of the
# plan and the macros' abstracts.
export DIE_AREA  = 0 0 4761.60 948.78
export CORE_AREA = 10.08 11.34 4751.52 937.44

export FLOORPLAN_INCLUDE   = $(FLOW_ROOT)/flow/floorplan/top_floorplan.tcl
export MAKE_TRACKS         = $(FLOW_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_ROOT)/flow/scripts/top_fastroute.tcl
export IO_CONSTRAINTS      = $(FLOW_ROOT)/flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO    = 4 4
export PDN_TCL             = $(FLOW_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL        = $(FLOW_ROOT)/flow/scripts/top_phy_supply.tcl
export REMOVE_ABC_BUFFERS  = 0
export TIE_SEPARATION      = 0

# Registers take their scan twins before the grid is built. First stages
# of synchronizers stay plain, so that no chain shifts into them.
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scripts/top_post_floorplan.tcl
export SCAN_SKIP_PATTERNS  = *.meta*

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_ROOT)/flow/scripts/top_analog_nets.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/flow/scripts/top_post_global_place.tcl

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Clusters are placed after global placement (specification, section 13.2).
# An 8 x 1 grid of tiles over the core, and two clusters on each clock of
# each logic group. Clusters that only the reach rule places take the
# smaller mix, which keeps the spares within 2% of the top's cells.
export SPARE_MIX             = sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_tiehi 2 sg13g2_tielo 2
export SPARE_REACH_MIX       = sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 1 sg13g2_buf_4 1 sg13g2_tiehi 1 sg13g2_tielo 1
export SPARE_TIE_HIGH        = nand2_1 a21oi_1 o21ai_1 mux2_1 buf_4
export SPARE_TILE_UM         = 592.7 926.1
export SPARE_GROUPS          = apb u_regs.* read_data u_regs.finish_rdata* hop u_hop_ctrl.* dwell u_dwell_mem.* framing u_phy_tx.* fifo u_phy_rx.*
export SPARE_GROUP_CLUSTERS  = 2
export SPARE_GROUP_MARGIN_UM = 100
export SPARE_CLEARANCE_UM    = 10
export SPARE_REACH_UM        = 450

# ------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------

# The core clock's trunk is laid by the hook along the north strip, and
# the hook adds its tap nets to CTS_ARGS, so the tree builder works only
# below the taps. Liberty's fanout limit of 8 binds the tree's leaves too,
# and CTS_ARGS replaces the flow's own arguments, so the cluster size is
# repeated there.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/top_clock_trunk.tcl
CTS_CLUSTER_SIZE   = 8
CTS_MAX_SKEW       = 0.15
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets \
                     -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)

# The balance aims every group at the mean arrival of the partition's port
# registers, which the partition's flow reads on its sign-off extraction,
# and pads no group past the insertion goal (2.40 ns, which leaves 0.1 ns
# under the clock check's limit) less a margin for the balance's
# placement estimate. Once the trunk kept its layers' width, the
# estimate read the partition pins 0.04 to 0.05 ns early against the
# sign-off extraction and the top's register file group, behind its gate,
# 0.10 ns early (2.396 against 2.498 ns).
export PORT_CLOCK_FIGURES    ?= $(FLOW_ROOT)/build/bhs_port/views/bhs_port_clock.txt
export CLOCK_INSERTION_GOAL   = 2.40
export CLOCK_ESTIMATE_MARGIN  = 0.15

# Timing is repaired in the hook, once the port budgets have been read
# again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/scripts/top_post_cts.tcl
export TOP_FLOW_SDC           = $(SDC_FILE)

# Sign-off extracts the slow corner at max RC, which the flow's estimates
# do not, so setup repairs aim 0.2 ns further.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.2

# The post-route repair starts a round below 0.05 ns of hold, because flat
# timing across both levels read hold 0.04 ns worse than the flow did.
export ECO_HOLD_TARGET = 0.05

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/top_pre_grt.tcl

# ------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------

# Decap cells break the kit's Metal1 spacing rule, so rows get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
