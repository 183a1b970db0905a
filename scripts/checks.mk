# ------------------------------------------------------------------------
# checks.mk
# Project checks beyond the sign-off command
# ------------------------------------------------------------------------

# Included from the repository root (make -f scripts/checks.mk checks).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/four_state.mk

CHECKS_PYTHON ?= python3
TIMER         ?= sta -no_init -exit
ESTIMATOR     ?= openroad -no_init -exit -threads 2
CHECKS_OUT    ?= build/checks
PORT_BUILD    ?= build/bhs_port
TOP_BUILD     ?= build/bhs_top
INSTANCES     ?= u_port0 u_port1 u_port2 u_port3

export SIGNOFF_SDC_TCL ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# ------------------------------------------------------------------------
# Kit and views
# ------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOT_SRAM    := RM_IHPSG13_1P_256x32_c2_bm_bist
DWELL_SRAM   := RM_IHPSG13_1P_256x64_c2_bm_bist

# The flow's copy of the technology LEF holds the via rules that its DEFs
# use, and the kit's own copy holds the current density limits.
TECH_LEF      := $(CELL_DIR)/lef/sg13g2_tech.lef
FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS     := $(SRAM_DIR)/lef/$(SLOT_SRAM).lef $(SRAM_DIR)/lef/$(DWELL_SRAM).lef
PHY_LEF       := views/bhs_phy.lef
PORT_LEF      ?= $(PORT_BUILD)/views/bhs_port.lef
TYP_LIB       := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RC_FILE       := $(PLATFORM_DIR)/setRC.tcl

SLOW_LIBS := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/$(SLOT_SRAM)_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/$(DWELL_SRAM)_slow_1p08V_125C.lib \
             views/bhs_phy_slow_1p08V_125C.lib
FAST_LIBS := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(SRAM_DIR)/lib/$(SLOT_SRAM)_fast_1p32V_m55C.lib \
             $(SRAM_DIR)/lib/$(DWELL_SRAM)_fast_1p32V_m55C.lib \
             views/bhs_phy_fast_1p32V_m40C.lib

# ------------------------------------------------------------------------
# Databases of each level
# ------------------------------------------------------------------------

PORT_RESULTS    := $(PORT_BUILD)/orfs/results/ihp-sg13g2/bhs_port/base
TOP_RESULTS     := $(TOP_BUILD)/orfs/results/ihp-sg13g2/bhs_top/base
PORT_NETLIST    ?= $(PORT_RESULTS)/6_final.v
PORT_SPEF       ?= $(PORT_RESULTS)/6_final.spef
PORT_DEF        ?= $(PORT_RESULTS)/6_final.def
PORT_PLACED_DEF ?= $(PORT_RESULTS)/3_place.def
TOP_NETLIST     ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF        ?= $(TOP_RESULTS)/6_final.spef
TOP_DEF         ?= $(TOP_RESULTS)/6_final.def
TOP_PLACED_DEF  ?= $(TOP_BUILD)/bhs_top_placed.def

# Fails, naming the file, when an input is missing.
need = @for file in $(1); do test -r $$file || { echo "missing $$file"; echo "CHECK FAIL"; exit 1; }; done

.PHONY: checks checks-bad check-scan-top-placed check-vdda-placed check-targets-placed
.PHONY: check-scan-port check-scan-top check-shift-cut check-shift-cut-bad check-four-state check-flat-timing check-flat-timing-estimated
.PHONY: check-utilization check-clocks check-vdda check-targets
.PHONY: check-scan-bad check-four-state-bad check-flat-timing-bad check-utilization-bad check-clocks-bad
.PHONY: check-vdda-bad check-targets-bad integration-reports integration-reports-bad
.PHONY: mutant-proofs mutant-proofs-bad
.PHONY: check-spares check-spares-bad

checks: check-scan-port check-scan-top check-shift-cut check-four-state check-flat-timing check-utilization \
        check-clocks check-vdda check-targets check-spares check-metal-area unit-proofs mutant-proofs mutant-assumptions \
        check-reset-crossing

checks-bad: check-scan-bad check-shift-cut-bad check-four-state-bad check-flat-timing-bad check-utilization-bad check-clocks-bad \
            check-vdda-bad check-targets-bad check-spares-bad mutant-proofs-bad \
            mutant-assumptions-bad clock-segments-bad bank-shift-hold-bad eco-route-bad check-metal-area-bad \
            check-reset-crossing-bad

# ------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------

SCAN_LEFS := $(SRAM_LEFS) $(PHY_LEF)

# The partition has no synchronizer, so every one of its flops is on a chain.
check-scan-port:
	$(call need,$(PORT_NETLIST) $(TYP_LIB) $(SCAN_LEFS))
	$(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --netlist $(PORT_NETLIST) --top bhs_port \
	    --liberty $(TYP_LIB) $(addprefix --lef ,$(SCAN_LEFS)) --work $(CHECKS_OUT)/scan_port --plain-limit 0

check-scan-top:
	$(call need,$(TOP_NETLIST) $(PORT_NETLIST) $(TYP_LIB) $(SCAN_LEFS))
	$(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --netlist $(PORT_NETLIST) --netlist $(TOP_NETLIST) \
	    --top bhs_top --liberty $(TYP_LIB) $(addprefix --lef ,$(SCAN_LEFS)) --work $(CHECKS_OUT)/scan_top

# Until the top is routed, its netlist is written from the placed DEF.
PLACED_OUT := $(CHECKS_OUT)/placed

check-scan-top-placed:
	$(call need,$(TOP_PLACED_DEF) $(PORT_LEF) $(PORT_NETLIST) $(TYP_LIB) $(SCAN_LEFS))
	mkdir -p $(PLACED_OUT)
	env ESTIMATE_LEFS="$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PHY_LEF) $(PORT_LEF)" ESTIMATE_LIBS="$(SLOW_LIBS)" \
	    ESTIMATE_DEF=$(TOP_PLACED_DEF) ESTIMATE_RC=$(RC_FILE) ESTIMATE_SPEF=$(PLACED_OUT)/bhs_top_placed.spef \
	    ESTIMATE_NETLIST=$(PLACED_OUT)/bhs_top_placed.v \
	    $(ESTIMATOR) scripts/flat_timing/estimate_parasitics.tcl > $(PLACED_OUT)/netlist.log 2>&1
	$(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --netlist $(PORT_NETLIST) --netlist $(PLACED_OUT)/bhs_top_placed.v \
	    --top bhs_top --liberty $(TYP_LIB) $(addprefix --lef ,$(SCAN_LEFS)) --work $(CHECKS_OUT)/scan_top_placed

# One register of the partition loses its scan enable, so its chain must
# show mismatches.
check-scan-bad:
	$(call need,$(PORT_NETLIST) $(TYP_LIB) $(SCAN_LEFS))
	mkdir -p $(CHECKS_OUT)/scan_bad
	$(CHECKS_PYTHON) -c "import re, sys; text, count = re.subn(r'\.SCE\(net\w+\)', \".SCE(1'b0)\", open(sys.argv[1]).read(), count=1); assert count == 1; open(sys.argv[2], 'w').write(text)" \
	    $(PORT_NETLIST) $(CHECKS_OUT)/scan_bad/bhs_port_bad.v
	! $(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --netlist $(CHECKS_OUT)/scan_bad/bhs_port_bad.v --top bhs_port \
	    --liberty $(TYP_LIB) $(addprefix --lef ,$(SCAN_LEFS)) --work $(CHECKS_OUT)/scan_bad | tee $(CHECKS_OUT)/scan_bad/report.txt
	grep -q "^shift .* FAIL .* [1-9][0-9]* mismatches" $(CHECKS_OUT)/scan_bad/report.txt
	@echo "scan shift failed on the bad netlist, as it must"
	@# A plain register added to the partition must fail the chain count.
	$(CHECKS_PYTHON) -c "import sys; text = open(sys.argv[1]).read(); head, tail = text.rsplit('endmodule', 1); open(sys.argv[2], 'w').write(head + ' sg13g2_dfrbpq_1 plain_register (.D(rst_n), .CLK(clk), .RESET_B(rst_n), .Q());\\nendmodule' + tail)" \
	    $(PORT_NETLIST) $(CHECKS_OUT)/scan_bad/bhs_port_plain.v
	! $(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --netlist $(CHECKS_OUT)/scan_bad/bhs_port_plain.v --top bhs_port \
	    --liberty $(TYP_LIB) $(addprefix --lef ,$(SCAN_LEFS)) --work $(CHECKS_OUT)/scan_plain --plain-limit 0 \
	    | tee $(CHECKS_OUT)/scan_bad/plain.txt
	grep -q "^flops without scan .* FAIL" $(CHECKS_OUT)/scan_bad/plain.txt
	@echo "scan shift failed on a plain register in the partition, as it must"

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Each level's spares in its final layout, held where placement put them
SPARE_LEFS := --lef $(CELL_LEF)

check-spares:
	$(call need,$(PORT_DEF) $(PORT_PLACED_DEF) $(TOP_DEF) $(TOP_PLACED_DEF))
	$(CHECKS_PYTHON) scripts/check_spares.py --def $(PORT_DEF) --reference $(PORT_PLACED_DEF) \
	    --config flow/bhs_port/config.mk --used flow/bhs_port/spares_used.txt $(SPARE_LEFS)
	$(CHECKS_PYTHON) scripts/check_spares.py --def $(TOP_DEF) --reference $(TOP_PLACED_DEF) \
	    --config flow/bhs_top/config.mk --used flow/bhs_top/spares_used.txt $(SPARE_LEFS)

# A spare cell taken out of the final layout, one moved, and spare
# registers on a gated clock, on the test mode pin instead of the scan
# enable, or on a tie instead of their reset, must each fail.
SPARE_BAD := $(CHECKS_OUT)/spares_bad
spare_bad = $(CHECKS_PYTHON) scripts/spare_bad_def.py --def $(PORT_DEF) -o $(SPARE_BAD)/$(1).def $(2) && \
    ! $(CHECKS_PYTHON) scripts/check_spares.py --def $(SPARE_BAD)/$(1).def --config flow/bhs_port/config.mk \
        $(SPARE_LEFS) | tee $(SPARE_BAD)/$(1).txt && grep -q "$(3)" $(SPARE_BAD)/$(1).txt

check-spares-bad:
	$(call need,$(PORT_DEF) $(PORT_PLACED_DEF))
	mkdir -p $(SPARE_BAD)
	grep -v "^ *- spare_c00_nand2_0 " $(PORT_DEF) > $(SPARE_BAD)/missing.def
	! $(CHECKS_PYTHON) scripts/check_spares.py --def $(SPARE_BAD)/missing.def \
	    --config flow/bhs_port/config.mk $(SPARE_LEFS) | tee $(SPARE_BAD)/missing.txt
	grep -q "spare_c00 holds .* not the planned mix" $(SPARE_BAD)/missing.txt
	sed -E "s/^( *- spare_c01_inv_0 [^ ]+ \+ FIXED \( )([0-9]+)/\1999999/" $(PORT_DEF) > $(SPARE_BAD)/moved.def
	! $(CHECKS_PYTHON) scripts/check_spares.py --def $(SPARE_BAD)/moved.def --reference $(PORT_PLACED_DEF) \
	    --config flow/bhs_port/config.mk $(SPARE_LEFS) | tee $(SPARE_BAD)/moved.txt
	grep -q "spare_c01_inv_0 changed" $(SPARE_BAD)/moved.txt
	$(call spare_bad,gated,--pin spare_c02_sdfrbpq_0/CLK --driven-by sg13g2_slgcp_1,spare_c02_sdfrbpq_0 is not on a free-running clock)
	$(call spare_bad,enable,--pin spare_c02_sdfrbpq_1/SCE --net test_mode,spare_c02_sdfrbpq_1/SCE does not come from scan_en)
	$(call spare_bad,reset,--pin spare_c03_sdfrbpq_0/RESET_B --net spare_c03_tiehi_0_net,spare_c03_sdfrbpq_0 is not reset as)
	@# A spare inverter taken into use must fail until the used list names it.
	$(call spare_bad,used,--pin spare_c00_inv_0/A --net rst_n,spare_c00_inv_0/A is not tied by its own cluster)
	printf 'spare_c00_inv_0\n' > $(SPARE_BAD)/used.txt
	$(CHECKS_PYTHON) scripts/check_spares.py --def $(SPARE_BAD)/used.def --config flow/bhs_port/config.mk \
	    --used $(SPARE_BAD)/used.txt $(SPARE_LEFS) | tee $(SPARE_BAD)/used_listed.txt
	@echo "spare check failed on each bad layout and passed a listed used spare, as it must"

# ------------------------------------------------------------------------
# Shift-mode hold cut
# ------------------------------------------------------------------------

# The top's shift constraints cut the hold check into the first stage of
# the receive write pointer's synchronizer. The cut stands only while that
# stage is unobserved in shift mode, which the final netlist must show.
SHIFT_CUT_REGISTERS := u_phy_rx.u_write_sync.meta*

check-shift-cut:
	$(call need,$(TOP_NETLIST))
	$(CHECKS_PYTHON) scripts/scan_shift/shift_cut.py --netlist $(TOP_NETLIST) --top bhs_top \
	    --registers '$(SHIFT_CUT_REGISTERS)'

# The second stage feeds the pointer logic and the next scan input, so the
# proof must fail for it.
check-shift-cut-bad:
	$(call need,$(TOP_NETLIST))
	mkdir -p $(CHECKS_OUT)/shift_cut_bad
	! $(CHECKS_PYTHON) scripts/scan_shift/shift_cut.py --netlist $(TOP_NETLIST) --top bhs_top \
	    --registers 'u_phy_rx.u_write_sync.stable*' | tee $(CHECKS_OUT)/shift_cut_bad/report.txt
	grep -q "^SHIFT CUT FAIL" $(CHECKS_OUT)/shift_cut_bad/report.txt
	@echo "shift cut proof failed on the second synchronizer stage, as it must"

# ------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------

# The sources of a release after an ECO are its patched copy.
FOUR_STATE_ROOT ?= .

check-four-state:
	$(CHECKS_PYTHON) scripts/four_state/four_state.py --simulator "$(FOUR_STATE_SIM)" --root $(FOUR_STATE_ROOT) \
	    --sram-dir $(SRAM_DIR)/verilog --cell-dir $(CELL_DIR)/verilog --work $(CHECKS_OUT)/four_state

# The APB ready register gets an unknown reset value in a copy of the RTL.
check-four-state-bad:
	rm -rf $(CHECKS_OUT)/four_state_bad
	mkdir -p $(CHECKS_OUT)/four_state_bad
	cp -r rtl tb $(CHECKS_OUT)/four_state_bad/
	sed -i "s/pready       <= 1'b0;/pready       <= 1'bx;/" $(CHECKS_OUT)/four_state_bad/rtl/bhs_apb_regs.sv
	grep -q "1'bx" $(CHECKS_OUT)/four_state_bad/rtl/bhs_apb_regs.sv
	! $(CHECKS_PYTHON) scripts/four_state/four_state.py --simulator "$(FOUR_STATE_SIM)" \
	    --root $(CHECKS_OUT)/four_state_bad --sram-dir $(SRAM_DIR)/verilog --cell-dir $(CELL_DIR)/verilog \
	    --work $(CHECKS_OUT)/four_state_bad/run | tee $(CHECKS_OUT)/four_state_bad/report.txt
	grep -q "^apb_pready .* FAIL" $(CHECKS_OUT)/four_state_bad/report.txt
	@echo "four-state check failed on the bad RTL, as it must"

# ------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------

FLAT_COMMON = --libs-slow $(SLOW_LIBS) --libs-fast $(FAST_LIBS) --sdc constraints/bhs_top_func.sdc \
              --instances "$(INSTANCES)" --timer "$(TIMER)"

# Worst flat setup and hold of the paths that release 2.1 touches, on the
# sign-off parasitics of each level, for the before-and-after table
# (make -f scripts/checks.mk flat-paths PATH_LIST=... and the level files).
PATH_LIST ?= scripts/flat_timing/paths_2.0.txt
PATH_OUT  ?= $(CHECKS_OUT)/flat_paths

.PHONY: flat-paths
flat-paths:
	$(call need,$(TOP_NETLIST) $(PORT_NETLIST) $(PATH_LIST))
	mkdir -p $(PATH_OUT)
	for corner in slow fast; do \
	    name=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	    libs="$$([ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)')"; \
	    env FLAT_LIBS="$$libs" FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PORT_NETLIST=$(PORT_NETLIST) \
	        FLAT_TOP_SPEF=$(dir $(TOP_SIGNOFF_REPORT))parasitics/$$name.spef \
	        FLAT_PORT_SPEF=$(dir $(PORT_SIGNOFF_REPORT))parasitics/$$name.spef \
	        FLAT_INSTANCES="$(INSTANCES)" FLAT_SDC=$(abspath constraints/bhs_top_func.sdc) FLAT_PARASITICS=extracted \
	        FLAT_CORNER=$$corner FLAT_PATHS=$(PATH_LIST) FLAT_PATH_RESULTS=$(PATH_OUT)/paths_$$corner.txt \
	        $(TIMER) scripts/flat_timing/path_report.tcl > $(PATH_OUT)/paths_$$corner.log 2>&1 || exit 1; \
	done
	cat $(PATH_OUT)/paths_slow.txt $(PATH_OUT)/paths_fast.txt

TOP_SIGNOFF_REPORT  ?= $(TOP_BUILD)/signoff/report.json
PORT_SIGNOFF_REPORT ?= $(PORT_BUILD)/signoff/report.json

# The script itself names a missing SPEF, so only the netlists are needed here.
check-flat-timing:
	$(call need,$(TOP_NETLIST) $(PORT_NETLIST))
	$(CHECKS_PYTHON) scripts/flat_timing/flat_timing.py --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) \
	    --port-netlist $(PORT_NETLIST) --port-spef $(PORT_SPEF) $(FLAT_COMMON) --work $(CHECKS_OUT)/flat_timing

# A top without its SPEF must be refused by name.
check-flat-timing-bad:
	$(call need,$(PORT_NETLIST) $(PORT_SPEF))
	mkdir -p $(CHECKS_OUT)/flat_timing_bad
	! $(CHECKS_PYTHON) scripts/flat_timing/flat_timing.py --top-netlist $(PORT_NETLIST) \
	    --top-spef $(CHECKS_OUT)/flat_timing_bad/absent.spef --port-netlist $(PORT_NETLIST) --port-spef $(PORT_SPEF) \
	    $(FLAT_COMMON) --work $(CHECKS_OUT)/flat_timing_bad | tee $(CHECKS_OUT)/flat_timing_bad/report.txt
	grep -q "no SPEF for bhs_top" $(CHECKS_OUT)/flat_timing_bad/report.txt
	@echo "flat timing failed without the top SPEF, as it must"

# Placement estimates with ideal clocks, for use before routing only
check-flat-timing-estimated:
	$(call need,$(TOP_PLACED_DEF) $(PORT_PLACED_DEF) $(PORT_LEF))
	$(CHECKS_PYTHON) scripts/flat_timing/flat_timing.py --estimated --top-def $(TOP_PLACED_DEF) \
	    --port-def $(PORT_PLACED_DEF) --port-lef $(PORT_LEF) --rc $(RC_FILE) --estimator "$(ESTIMATOR)" \
	    $(addprefix --lef ,$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PHY_LEF)) $(FLAT_COMMON) \
	    --work $(CHECKS_OUT)/flat_timing_estimated

# ------------------------------------------------------------------------
# Utilization, clocks, VDDA and targets
# ------------------------------------------------------------------------

check-utilization:
	$(call need,$(PORT_PLACED_DEF))
	$(CHECKS_PYTHON) scripts/partition_utilization.py --def $(PORT_PLACED_DEF) --lef $(CELL_LEF) $(SRAM_LEFS)

# An empty DEF must be refused.
check-utilization-bad:
	mkdir -p $(CHECKS_OUT)
	: > $(CHECKS_OUT)/empty.def
	! $(CHECKS_PYTHON) scripts/partition_utilization.py --def $(CHECKS_OUT)/empty.def --lef $(CELL_LEF) $(SRAM_LEFS) \
	    | tee $(CHECKS_OUT)/utilization_bad.txt
	grep -q "not a DEF" $(CHECKS_OUT)/utilization_bad.txt
	@echo "utilization failed on the empty DEF, as it must"

# Insertion and skew are read at the slow corner on the sign-off command's
# own extraction of each level, which flat timing reads too.
TOP_CLOCK_SPEF  ?= $(dir $(TOP_SIGNOFF_REPORT))parasitics/slow_1p08V_125C.spef
PORT_CLOCK_SPEF ?= $(dir $(PORT_SIGNOFF_REPORT))parasitics/slow_1p08V_125C.spef

# The timer with both levels loaded flat on those extractions, for the clock
# report and the clock segments
CLOCK_TIMER = env FLAT_LIBS="$(SLOW_LIBS)" FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_CLOCK_SPEF) \
              FLAT_PORT_NETLIST=$(PORT_NETLIST) FLAT_PORT_SPEF=$(PORT_CLOCK_SPEF) FLAT_INSTANCES="$(INSTANCES)" \
              FLAT_SDC=constraints/bhs_top_func.sdc FLAT_PARASITICS=extracted $(TIMER)

check-clocks:
	$(call need,$(TOP_NETLIST) $(PORT_NETLIST) $(TOP_CLOCK_SPEF) $(PORT_CLOCK_SPEF))
	mkdir -p $(CHECKS_OUT)
	$(CLOCK_TIMER) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_OUT)/clock_report.log | grep -v "^Warning"; \
	    test $${PIPESTATUS[0]} -eq 0 && grep -q "^CLOCK REPORT PASS" $(CHECKS_OUT)/clock_report.log

# The clock paths to the latest and earliest port registers of each level,
# stage by stage, with each stage's wire from the DEFs, on the same
# extraction as check-clocks. SEGMENT_EXTRA adds registers by name.
.PHONY: clock-segments
clock-segments:
	$(call need,$(TOP_NETLIST) $(PORT_NETLIST) $(TOP_CLOCK_SPEF) $(PORT_CLOCK_SPEF) $(TOP_DEF) $(PORT_DEF))
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(CLOCK_TIMER) scripts/clock_segments.tcl 2>&1 | grep -v "^Warning" > $(CHECKS_OUT)/clock_stages.txt
	$(CHECKS_PYTHON) scripts/clock_segments.py --stages $(CHECKS_OUT)/clock_stages.txt \
	    --top-def $(TOP_DEF) --port-def $(PORT_DEF) | tee $(CHECKS_OUT)/clock_segments.rst

# Shift-mode hold of the FIR bank words' scan paths at the fast corner, on
# the partition's sign-off extraction.
PORT_FAST_SPEF ?= $(dir $(PORT_SIGNOFF_REPORT))parasitics/fast_1p32V_m40C.spef
SHIFT_WORDS    ?= u_fir.bank_*
SHIFT_ENV       = env SHIFT_LIBS="$(FAST_LIBS)" SHIFT_NETLIST=$(PORT_NETLIST) SHIFT_SPEF=$(PORT_FAST_SPEF) \
                  SHIFT_SDC=constraints/bhs_port_shift.sdc

.PHONY: bank-shift-hold
bank-shift-hold:
	$(call need,$(PORT_NETLIST) $(PORT_FAST_SPEF))
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(SHIFT_ENV) SHIFT_WORDS='$(SHIFT_WORDS)' $(TIMER) scripts/bank_shift_hold.tcl 2>&1 | grep -v "^Warning" \
	    | tee $(CHECKS_OUT)/bank_shift_hold.txt | grep "^bank shift hold"

# A stage list cut short, and a pattern that names no register, must fail.
.PHONY: clock-segments-bad bank-shift-hold-bad
clock-segments-bad:
	mkdir -p $(CHECKS_OUT)/segments_bad
	printf 'STAGE latest_top r/CLK clk port clk 0.0550 0.0000 0.0000\n' > $(CHECKS_OUT)/segments_bad/stages.txt
	! $(CHECKS_PYTHON) scripts/clock_segments.py --stages $(CHECKS_OUT)/segments_bad/stages.txt \
	    --top-def $(TOP_DEF) --port-def $(PORT_DEF) > $(CHECKS_OUT)/segments_bad/report.txt 2>&1
	grep -q "the stage list did not end" $(CHECKS_OUT)/segments_bad/report.txt
	@echo "clock segments failed on a cut stage list, as it must"

bank-shift-hold-bad:
	$(call need,$(PORT_NETLIST) $(PORT_FAST_SPEF))
	mkdir -p $(CHECKS_OUT)
	! $(SHIFT_ENV) SHIFT_WORDS='u_fir.no_such_word*' $(TIMER) scripts/bank_shift_hold.tcl \
	    > $(CHECKS_OUT)/bank_shift_hold_bad.txt 2>&1
	grep -q "no registers match" $(CHECKS_OUT)/bank_shift_hold_bad.txt
	@echo "bank shift hold failed on a pattern that names no register, as it must"

# The partition's own tree by kind of register, the partition alone on its
# sign-off extraction, functional mode, slow corner, with the shift hold
# into and out of each gated group at the fast corner. The clk pin gets
# the top's edge (PORT_PIN_SLEW) in place of the constraints' driving cell,
# as the partition flow's clock figures read it; left empty, the driving
# cell stays.
PORT_PIN_SLEW ?= 0.05
PORT_TREE_ENV  = env SEGMENT_LIBS="$(SLOW_LIBS)" SEGMENT_NETLIST=$(PORT_NETLIST) SEGMENT_SPEF=$(PORT_CLOCK_SPEF) \
                 SEGMENT_SDC=constraints/bhs_port_func.sdc SEGMENT_PIN_SLEW=$(PORT_PIN_SLEW)

.PHONY: port-tree-segments port-tree-segments-bad
port-tree-segments:
	$(call need,$(PORT_NETLIST) $(PORT_CLOCK_SPEF) $(PORT_FAST_SPEF) $(PORT_DEF))
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(PORT_TREE_ENV) $(TIMER) scripts/port_tree_segments.tcl 2>&1 | grep -v "^Warning" \
	    > $(CHECKS_OUT)/port_tree_stages.txt
	set -o pipefail; $(SHIFT_ENV) SHIFT_GROUPS=gates $(TIMER) scripts/bank_shift_hold.tcl 2>&1 | grep -v "^Warning" \
	    > $(CHECKS_OUT)/group_shift_hold.txt
	$(CHECKS_PYTHON) scripts/port_tree_segments.py --stages $(CHECKS_OUT)/port_tree_stages.txt \
	    --shift-hold $(CHECKS_OUT)/group_shift_hold.txt --port-def $(PORT_DEF) | tee $(CHECKS_OUT)/port_tree_segments.rst

# A gate kind whose pattern names no gate, and a stage list cut short, must
# fail.
port-tree-segments-bad:
	$(call need,$(PORT_NETLIST) $(PORT_CLOCK_SPEF))
	mkdir -p $(CHECKS_OUT)/port_tree_bad
	! $(PORT_TREE_ENV) SEGMENT_GATE_KINDS='bank u_fir.no_such_bank*' $(TIMER) scripts/port_tree_segments.tcl \
	    > $(CHECKS_OUT)/port_tree_bad/pattern.txt 2>&1
	grep -q "no clock gate matches u_fir.no_such_bank" $(CHECKS_OUT)/port_tree_bad/pattern.txt
	printf 'STAGE latest_port r/CLK clk port clk 0.0500 0.0000 0.0000\n' > $(CHECKS_OUT)/port_tree_bad/stages.txt
	printf 'group shift hold PASS\n' > $(CHECKS_OUT)/port_tree_bad/shift_hold.txt
	! $(CHECKS_PYTHON) scripts/port_tree_segments.py --stages $(CHECKS_OUT)/port_tree_bad/stages.txt \
	    --shift-hold $(CHECKS_OUT)/port_tree_bad/shift_hold.txt --port-def $(PORT_DEF) \
	    > $(CHECKS_OUT)/port_tree_bad/report.txt 2>&1
	grep -q "the stage list did not end" $(CHECKS_OUT)/port_tree_bad/report.txt
	@echo "port tree segments failed on a pattern that names no gate and on a cut stage list, as it must"

# The post-route stage on a router report that names a net the routed
# partition does not hold
.PHONY: eco-route-bad
eco-route-bad:
	$(MAKE) -f tools/flow.mk eco-route-bad BUILD=$(abspath $(PORT_BUILD))

check-clocks-bad:
	$(call need,$(PORT_NETLIST) $(PORT_SPEF))
	mkdir -p $(CHECKS_OUT)
	! env FLAT_LIBS="$(SLOW_LIBS)" FLAT_TOP_NETLIST=$(PORT_NETLIST) FLAT_TOP_SPEF=$(CHECKS_OUT)/absent.spef \
	    FLAT_PORT_NETLIST=$(PORT_NETLIST) FLAT_PORT_SPEF=$(PORT_SPEF) FLAT_INSTANCES="$(INSTANCES)" \
	    FLAT_SDC=constraints/bhs_top_func.sdc FLAT_PARASITICS=extracted \
	    $(TIMER) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_OUT)/clock_report_bad.log
	grep -q "no SPEF for bhs_top" $(CHECKS_OUT)/clock_report_bad.log
	@echo "clock report failed without the top SPEF, as it must"

check-vdda:
	$(call need,$(TOP_DEF))
	$(CHECKS_PYTHON) scripts/vdda_current.py --def $(TOP_DEF) --tech-lef $(TECH_LEF) --phy-lef $(PHY_LEF)

# Placed top, before routing; the straps are laid with the grid.
check-vdda-placed:
	$(call need,$(TOP_PLACED_DEF))
	$(CHECKS_PYTHON) scripts/vdda_current.py --def $(TOP_PLACED_DEF) --tech-lef $(TECH_LEF) --phy-lef $(PHY_LEF)

# The VDDA straps are narrowed to 1 um in a copy of the placed top.
check-vdda-bad:
	$(call need,$(TOP_PLACED_DEF))
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); start = text.index('SPECIALNETS'); head, tail = text[:start], text[start:]; head2, tail = tail.split('- VDDA ', 1); head += head2; body, rest = tail.split(';', 1); narrow = re.sub(r'(TopMetal2) \d+', r'\1 1000', body); assert narrow != body; open(sys.argv[2], 'w').write(head + '- VDDA ' + narrow + ';' + rest)" \
	    $(TOP_PLACED_DEF) $(CHECKS_OUT)/vdda_bad.def
	! $(CHECKS_PYTHON) scripts/vdda_current.py --def $(CHECKS_OUT)/vdda_bad.def --tech-lef $(TECH_LEF) --phy-lef $(PHY_LEF) \
	    | tee $(CHECKS_OUT)/vdda_bad.txt
	grep -q "^wire .* FAIL" $(CHECKS_OUT)/vdda_bad.txt
	@echo "VDDA check failed on the narrowed straps, as it must"

TARGET_LEFS := $(CELL_LEF) $(SRAM_LEFS) $(PHY_LEF)

check-targets:
	$(call need,$(TOP_DEF) $(PORT_DEF))
	$(CHECKS_PYTHON) scripts/targets.py --top-def $(TOP_DEF) --port-def $(PORT_DEF) --lef $(TARGET_LEFS)

# Placed top, before routing; its routing items fail until then.
check-targets-placed:
	$(call need,$(TOP_PLACED_DEF) $(PORT_DEF))
	$(CHECKS_PYTHON) scripts/targets.py --top-def $(TOP_PLACED_DEF) --port-def $(PORT_DEF) --lef $(TARGET_LEFS)

# The east partition is moved 50 um east in a copy of the placed top, which
# widens its channel past the limit.
check-targets-bad:
	$(call need,$(TOP_PLACED_DEF) $(PORT_DEF))
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) -c "import re, sys; text, count = re.subn(r'(- u_port3 bhs_port \+ \w+ \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 50000), open(sys.argv[1]).read()); assert count == 1; open(sys.argv[2], 'w').write(text)" \
	    $(TOP_PLACED_DEF) $(CHECKS_OUT)/targets_bad.def
	! $(CHECKS_PYTHON) scripts/targets.py --top-def $(CHECKS_OUT)/targets_bad.def --port-def $(PORT_DEF) --lef $(TARGET_LEFS) \
	    | tee $(CHECKS_OUT)/targets_bad.txt
	grep -q "^channel 2-3 .* FAIL" $(CHECKS_OUT)/targets_bad.txt
	@echo "targets failed on the moved partition, as it must"

# ------------------------------------------------------------------------
# Unit equivalence with release 2.1
# ------------------------------------------------------------------------

# Each restructured unit against its 2.1 copy in scripts/formal/release_2.1,
# every input free but the test enable, which is held at 0 (mode func).
# Each proof must pass unbounded, and each miter must fail on a copy with
# one planted difference.
.PHONY: unit-proofs unit-proof-fir unit-proof-tx unit-proof-in unit-proof-rx

unit-proofs: unit-proof-fir unit-proof-tx unit-proof-in unit-proof-rx
	@echo "UNIT PROOFS PASS"

# Lays out the banked FIR and the 2.1 FIR in $(1) for fir_ring.sby.
define fir_ring_copy
	rm -rf $(1)
	mkdir -p $(1)/ring $(1)/release $(1)/enable
	cp rtl/bhs_fir.sv rtl/bhs_clock_gate.sv $(1)/ring/
	cp rtl/bhs_fir.sv $(1)/enable/
	sed 's/\bbhs_fir\b/bhs_fir_release/' scripts/formal/release_2.1/bhs_fir.sv > $(1)/release/bhs_fir.sv
	cp scripts/formal/fir_ring_miter.sv scripts/formal/fir_ring.sby scripts/scan_shift/sg13g2_slgcp_1.v $(1)/
endef

# The planted FIR clocks bank 5 at phase 4.
unit-proof-fir:
	$(call fir_ring_copy,$(FORMAL_OUT)/fir_ring)
	sed "s/assign shift_enable = (phase == 3'(b));/assign shift_enable = (phase == 3'((b == 5) ? 4 : b));/" \
	    rtl/bhs_fir.sv > $(FORMAL_OUT)/fir_ring/enable/bhs_fir.sv
	grep -q "(b == 5) ? 4 : b" $(FORMAL_OUT)/fir_ring/enable/bhs_fir.sv
	cd $(FORMAL_OUT)/fir_ring && sby -f fir_ring.sby prove
	grep -q "engine_0 (abc pdr) returned PASS" $(FORMAL_OUT)/fir_ring/fir_ring_prove/logfile.txt
	! (cd $(FORMAL_OUT)/fir_ring && sby -f fir_ring.sby enable)
	grep -q "failed assertion fir_ring_miter.out_" $(FORMAL_OUT)/fir_ring/fir_ring_enable/logfile.txt

# Lays out unit $(2) of check $(1) with its 2.1 copy, and the planted copy
# made by command $(3), which must leave mark $(4) in it.
define ring_copy
	rm -rf $(FORMAL_OUT)/$(1)
	mkdir -p $(FORMAL_OUT)/$(1)/release $(FORMAL_OUT)/$(1)/ring $(FORMAL_OUT)/$(1)/gated $(FORMAL_OUT)/$(1)/planted
	sed 's/\b$(2)\b/$(2)_release/' scripts/formal/release_2.1/$(2).sv > $(FORMAL_OUT)/$(1)/release/$(2).sv
	cp rtl/$(2).sv rtl/bhs_clock_gate.sv rtl/bhs_sync.sv $(FORMAL_OUT)/$(1)/ring/
	cp rtl/$(2).sv rtl/bhs_clock_gate.sv rtl/bhs_sync.sv $(FORMAL_OUT)/$(1)/gated/
	cp scripts/formal/$(1)_miter.sv scripts/formal/$(1).sby scripts/scan_shift/sg13g2_slgcp_1.v $(FORMAL_OUT)/$(1)/
	$(3) rtl/$(2).sv > $(FORMAL_OUT)/$(1)/planted/$(2).sv
	grep -q "$(4)" $(FORMAL_OUT)/$(1)/planted/$(2).sv
endef

# Planted: transmit word 7 takes the enable of word 8, north word 1 that of
# word 2, and receive entry 5 that of entry 6.
PLANT_TX := sed 's/\.enable      (word_select\[i\]),/.enable      (word_select[(i == 7) ? 8 : i]),/'
PLANT_IN := sed 's/\.enable      (word_select\[w\]),/.enable      (word_select[(w == 1) ? 2 : w]),/'
PLANT_RX := sed "s/\.enable      (write_pointer == 4'(i)),/.enable      (write_pointer == 4'((i == 5) ? 6 : i)),/"

unit-proof-tx:
	$(call ring_copy,tx_ring,bhs_phy_tx,$(PLANT_TX),i == 7)
	cd $(FORMAL_OUT)/tx_ring && sby -f tx_ring.sby prove
	grep -q "successful proof by k-induction" $(FORMAL_OUT)/tx_ring/tx_ring_prove/logfile.txt
	! (cd $(FORMAL_OUT)/tx_ring && sby -f tx_ring.sby planted)
	grep -q "failed assertion .*tx_data" $(FORMAL_OUT)/tx_ring/tx_ring_planted/logfile.txt

unit-proof-in:
	$(call ring_copy,in_ring,bhs_in_stage,$(PLANT_IN),w == 1)
	cd $(FORMAL_OUT)/in_ring && sby -f in_ring.sby prove
	grep -q "successful proof by k-induction" $(FORMAL_OUT)/in_ring/in_ring_prove/logfile.txt
	! (cd $(FORMAL_OUT)/in_ring && sby -f in_ring.sby planted)
	grep -q "failed assertion in_ring_miter.stage_data" $(FORMAL_OUT)/in_ring/in_ring_planted/logfile.txt

unit-proof-rx:
	$(call ring_copy,rx_fifo,bhs_phy_rx,$(PLANT_RX),i == 5)
	cd $(FORMAL_OUT)/rx_fifo && sby -f rx_fifo.sby prove
	grep -q "successful proof by k-induction" $(FORMAL_OUT)/rx_fifo/rx_fifo_prove/logfile.txt
	! (cd $(FORMAL_OUT)/rx_fifo && sby -f rx_fifo.sby planted)
	grep -q "failed assertion rx_fifo_miter.rx_" $(FORMAL_OUT)/rx_fifo/rx_fifo_planted/logfile.txt

# ------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------

# Each proof compares a unit of the RTL with a mutated copy of it, both
# copied under the build folder, the mutant's modules renamed.
FORMAL_OUT ?= build/formal
FORMAL_SV  := scripts/formal/dwell_miter.sv scripts/formal/sram_256x64_oracle.sv \
              scripts/scan_shift/sg13g2_slgcp_1.v scripts/formal/dwell_ren.sby

# Lays out unit $(2) in $(1), then runs command $(3) on the mutant's copy.
define miter_copy
	rm -rf $(1)
	mkdir -p $(1)/gold $(1)/mutant
	cp $(addprefix rtl/,$(2)) $(1)/gold/
	cp $(addprefix rtl/,$(2)) $(1)/mutant/
	$(3)
	sed -i $(foreach module,$(basename $(2)),-e 's/\b$(module)\b/$(module)_mutant/') $(1)/mutant/*.sv
	cp $(FORMAL_SV) $(1)/
endef

DWELL_UNIT := bhs_dwell_mem.sv bhs_sram_256x64.sv

# Mutant 19 holds A_REN of dwell bank 1 high, and mutant 7 (the bad input)
# never flags a register read in the dwell pipeline.
MUTATE_19 := sed -i "s/\.ren  (pin_ren),/.ren  ((b == 1) ? 1'b1 : pin_ren),/" $(FORMAL_OUT)/m19/mutant/bhs_dwell_mem.sv
MUTATE_7  := sed -i "s/pin_reg   <= reg_grant \& ~reg_write;/pin_reg   <= 1'b0;/" $(FORMAL_OUT)/m7/mutant/bhs_dwell_mem.sv

# The top's mutant 27 (26 in release 2.1) holds one bit of the low
# saturation compare at 0. The partition's mutant 105 drops the reset of
# the FIR bank phase. Its copy takes the place of the banked FIR in the
# unit miter against the 2.1 FIR, which the banked FIR itself passes
# (unit-proofs).
mutant-proofs:
	$(call miter_copy,$(FORMAL_OUT)/m19,$(DWELL_UNIT),$(MUTATE_19))
	grep -q "1'b1 : pin_ren" $(FORMAL_OUT)/m19/mutant/bhs_dwell_mem.sv
	cd $(FORMAL_OUT)/m19 && sby -f dwell_ren.sby prove
	grep -q "successful proof by k-induction" $(FORMAL_OUT)/m19/dwell_ren_prove/logfile.txt
	$(call fir_ring_copy,$(FORMAL_OUT)/m105)
	$(CHECKS_PYTHON) scripts/formal/fir_phase.py $(FORMAL_OUT)/m105/ring/bhs_fir.sv
	cd $(FORMAL_OUT)/m105 && sby -f fir_ring.sby prove
	grep -q "engine_0 (abc pdr) returned PASS" $(FORMAL_OUT)/m105/fir_ring_prove/logfile.txt
	rm -rf $(FORMAL_OUT)/m27 && mkdir -p $(FORMAL_OUT)/m27
	cp scripts/formal/sat_compare_miter.sv scripts/formal/sat_compare.sby $(FORMAL_OUT)/m27/
	cd $(FORMAL_OUT)/m27 && sby -f sat_compare.sby prove
	grep -q "successful proof" $(FORMAL_OUT)/m27/sat_compare_prove/logfile.txt
	! (cd $(FORMAL_OUT)/m27 && sby -f sat_compare.sby bad)
	@echo "MUTANT PROOFS PASS"

mutant-proofs-bad:
	$(call miter_copy,$(FORMAL_OUT)/m7,$(DWELL_UNIT),$(MUTATE_7))
	grep -q "pin_reg   <= 1'b0;" $(FORMAL_OUT)/m7/mutant/bhs_dwell_mem.sv
	! (cd $(FORMAL_OUT)/m7 && sby -f dwell_ren.sby bad)
	grep -q "failed assertion dwell_miter.out_" $(FORMAL_OUT)/m7/dwell_ren_bad/logfile.txt
	@echo "dwell miter failed on mutant 7 at an output, as it must"

# ------------------------------------------------------------------------
# Input assumptions of the mutant proofs
# ------------------------------------------------------------------------

# Each proof reads the whole RTL of its level, copied under the build
# folder with the files it needs.
ASSUME_SV := scripts/formal/access_hold.sv scripts/formal/access_hold.sby \
             scripts/formal/kit_ports.sv scripts/formal/sram_256x64_oracle.sv scripts/scan_shift/sg13g2_slgcp_1.v

# Lays out the RTL and the proof files in $(1), then runs command $(2).
define assume_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp rtl/*.sv $(1)/rtl/
	cp $(ASSUME_SV) $(1)/
	$(2)
endef

# The bad input: the handshake goes idle with its request still set.
BREAK_19   := sed -i "s/assign idle       = ~req \& ~ack_synced;/assign idle       = ~ack_synced;/" \
              $(FORMAL_OUT)/a19_bad/rtl/bhs_cdc_handshake.sv

.PHONY: mutant-assumptions mutant-assumptions-bad

# The access hold of mutant 19 holds only where every core reset pulse
# holds a pclk rise (long_reset), and fails for a shorter one (short_reset).
mutant-assumptions:
	$(call assume_copy,$(FORMAL_OUT)/a19,)
	cd $(FORMAL_OUT)/a19 && sby -f access_hold.sby long_reset
	grep -q "engine_0 (abc pdr) returned PASS" $(FORMAL_OUT)/a19/access_hold_long_reset/logfile.txt
	! (cd $(FORMAL_OUT)/a19 && sby -f access_hold.sby short_reset)
	grep -q "failed assertion access_hold.held_write" $(FORMAL_OUT)/a19/access_hold_short_reset/logfile.txt
	@echo "MUTANT ASSUMPTIONS PASS"

mutant-assumptions-bad:
	$(call assume_copy,$(FORMAL_OUT)/a19_bad,$(BREAK_19))
	grep -q "assign idle       = ~ack_synced;" $(FORMAL_OUT)/a19_bad/rtl/bhs_cdc_handshake.sv
	! (cd $(FORMAL_OUT)/a19_bad && sby -f access_hold.sby bad)
	grep -q "failed assertion access_hold.held_write" $(FORMAL_OUT)/a19_bad/access_hold_bad/logfile.txt
	@echo "access hold proof failed on the bad handshake, as it must"

# ------------------------------------------------------------------------
# Integration reports
# ------------------------------------------------------------------------

VIEWS_OUT   ?= build/views
REPORTS_OUT ?= $(VIEWS_OUT)/reports

REPORT_ARGS = --views $(VIEWS_OUT) --top-signoff $(TOP_BUILD)/signoff --port-signoff $(PORT_BUILD)/signoff \
              --top-def $(TOP_DEF) --config signoff/bhs_top.common.toml --tech-lef $(TECH_LEF) --lef $(SRAM_LEFS) \
              --phy-lef $(PHY_LEF)

integration-reports: check-flat-timing
	$(call need,$(TOP_DEF) $(VIEWS_OUT)/lef/bhs_top.lef $(TOP_BUILD)/signoff/report.json $(PORT_BUILD)/signoff/report.json)
	mkdir -p $(REPORTS_OUT)
	$(CHECKS_PYTHON) scripts/vdda_current.py --def $(TOP_DEF) --tech-lef $(TECH_LEF) --phy-lef $(PHY_LEF) \
	    | tee $(REPORTS_OUT)/vdda_current.txt
	cp $(CHECKS_OUT)/flat_timing/results_slow.txt $(CHECKS_OUT)/flat_timing/results_fast.txt $(REPORTS_OUT)/
	$(CHECKS_PYTHON) scripts/integration_reports.py $(REPORT_ARGS) --flat $(REPORTS_OUT) --vdda-report $(REPORTS_OUT)/vdda_current.txt \
	    --out $(REPORTS_OUT) | tee $(REPORTS_OUT)/summary.txt

# Without flat timing results the reports must refuse to be written.
integration-reports-bad:
	mkdir -p $(CHECKS_OUT)/reports_bad
	! $(CHECKS_PYTHON) scripts/integration_reports.py $(REPORT_ARGS) --flat $(CHECKS_OUT)/reports_bad \
	    --vdda-report $(REPORTS_OUT)/vdda_current.txt --out $(CHECKS_OUT)/reports_bad | tee $(CHECKS_OUT)/reports_bad.txt
	grep -q "FAIL  no flat timing results" $(CHECKS_OUT)/reports_bad.txt
	@echo "integration reports failed without flat timing, as they must"

# ------------------------------------------------------------------------
# Kit's extra DRC rules on the top
# ------------------------------------------------------------------------

# Sign-off runs the kit's deck without its extra rules at the top. This
# runs those rules once on the final GDS, outside the release setting,
# and passes only on an empty report.
EXTRA_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_DRC_GDS  ?= $(TOP_BUILD)/orfs/results/ihp-sg13g2/bhs_top/base/6_final.gds
EXTRA_DRC_OUT  ?= $(CHECKS_OUT)/extra_drc
EXTRA_DRC_JOBS ?= 4

.PHONY: check-extra-drc
check-extra-drc:
	$(call need,$(EXTRA_DRC_GDS) $(EXTRA_DRC_DECK))
	mkdir -p $(EXTRA_DRC_OUT)
	klayout -b -r $(EXTRA_DRC_DECK) -rd input=$(abspath $(EXTRA_DRC_GDS)) -rd topcell=bhs_top \
	    -rd report=$(abspath $(EXTRA_DRC_OUT))/extra_rules.lyrdb -rd threads=$(EXTRA_DRC_JOBS) -rd run_mode=deep \
	    > $(EXTRA_DRC_OUT)/extra_rules.log 2>&1
	$(CHECKS_PYTHON) scripts/drc_markers.py $(EXTRA_DRC_OUT)/extra_rules.lyrdb

# ------------------------------------------------------------------------
# Minimum Metal4 area across the partition edge
# ------------------------------------------------------------------------

# The sign-off command's extra rules judge the top with the partitions as
# black boxes and leave out markers cut at their edge, so a top Metal4 stub
# that ends on a partition pin is not judged with the pin's own metal (rule
# M4.d, 0.144 um2). This reads Metal4 merged over the whole hierarchy of
# the top's GDS for the polygons that hold a top shape.
METAL_AREA_GDS  ?= $(TOP_BUILD)/orfs/results/ihp-sg13g2/bhs_top/base/6_final.gds
METAL_AREA_RULE := --layer 50/0 --min-area 0.144 --name Metal4

.PHONY: check-metal-area check-metal-area-bad
check-metal-area:
	$(call need,$(METAL_AREA_GDS))
	$(CHECKS_PYTHON) scripts/metal_area_flat.py --gds $(METAL_AREA_GDS) $(METAL_AREA_RULE)

# A top Metal4 shape of 0.10 um2 with nothing below it must fail.
check-metal-area-bad:
	mkdir -p $(CHECKS_OUT)/metal_area_bad
	$(CHECKS_PYTHON) -c "import klayout.db as db; ly = db.Layout(); ly.dbu = 0.001; top = ly.create_cell('bad'); \
	    top.shapes(ly.layer(50, 0)).insert(db.Box(0, 0, 200, 500)); ly.write('$(CHECKS_OUT)/metal_area_bad/bad.gds')"
	! $(CHECKS_PYTHON) scripts/metal_area_flat.py --gds $(CHECKS_OUT)/metal_area_bad/bad.gds $(METAL_AREA_RULE) \
	    | tee $(CHECKS_OUT)/metal_area_bad/report.txt
	grep -q "FAIL  1 of 1 polygons" $(CHECKS_OUT)/metal_area_bad/report.txt
	@echo "metal area failed on a 0.10 um2 shape, as it must"

# ------------------------------------------------------------------------
# Reset crossings on the RTL
# ------------------------------------------------------------------------

# The top's RTL flattened, with the kit's SRAMs and cells and the PHY as
# black boxes, is held to three rules: SRAM pins change only at clock
# edges, and neither reset alone reaches a register that it does not clear.
RESET_CROSSING_OUT := build/reset_crossing
RESET_CROSSING_KIT := --sram-verilog $(SRAM_DIR)/verilog --cell-verilog $(CELL_DIR)/verilog/sg13g2_stdcell.v

# Checks the RTL below folder $(1), working in $(2).
reset_crossing = $(CHECKS_PYTHON) scripts/reset_crossing.py --design designs/bhs_top.json --root $(1) \
    --phy-stub $(1)/rtl/bhs_phy_stub.sv $(RESET_CROSSING_KIT) --work $(2)

.PHONY: check-reset-crossing check-reset-crossing-bad
check-reset-crossing:
	mkdir -p $(RESET_CROSSING_OUT)
	$(call reset_crossing,.,$(RESET_CROSSING_OUT)/rtl) | tee $(RESET_CROSSING_OUT)/report.txt

# The bad copy fills the spare data bits of every slot buffer SRAM from
# the read records, which the core reset clears asynchronously. Only a
# report of that crossing, with exit status 1, passes.
RESET_CROSSING_BAD := $(RESET_CROSSING_OUT)/bad

check-reset-crossing-bad:
	rm -rf $(RESET_CROSSING_BAD)
	mkdir -p $(RESET_CROSSING_BAD)
	cp -r rtl $(RESET_CROSSING_BAD)/
	sed -i -E "s/(\.din +\(\{)8'd0,/\1read_valid,/" $(RESET_CROSSING_BAD)/rtl/bhs_slot_buffer.sv
	grep -q "{read_valid, " $(RESET_CROSSING_BAD)/rtl/bhs_slot_buffer.sv
	status=0; $(call reset_crossing,$(RESET_CROSSING_BAD),$(RESET_CROSSING_BAD)/work) \
	    > $(RESET_CROSSING_BAD)/report.txt || status=$$?; cat $(RESET_CROSSING_BAD)/report.txt; test $$status -eq 1
	grep -Eq "^R1 +u_port0\.u_buffer\.g_bank\[0\]\.u_sram\.u_sram/A_DIN +u_port0\.u_buffer\.read_valid +core reset$$" \
	    $(RESET_CROSSING_BAD)/report.txt
	@echo "reset crossing check failed on the cleared records at the SRAM data pins, as it must"
