# ------------------------------------------------------------------------
# sim.mk
# Testbench runs in Poppy and in Verilator
# ------------------------------------------------------------------------

# Run from the repository root: make -f tools/sim.mk [all|poppy|verilator]

SHELL      := /bin/bash
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD      ?= $(ROOT)/build/bench
SEED       ?= 1
PERIOD_NS  ?= 7.14
JOBS       ?= 4
RUNS       ?= workload hops maps resets load_reset dwell phy_rx fir vectors ties saturation lock_lost

# ------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------

SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(CELL_DIR)/sg13g2_udp.v \
              $(CELL_DIR)/sg13g2_stdcell.v

# A log passes when its last bench line is BENCH PASS and no run line
# says BENCH FAIL; the simulator's own summary lines may follow it.
define judge
	@failed=""; \
	for run in $(RUNS); do \
	    log=$(1)/$$run.log; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $(2) $$run"; \
	    else \
	        echo "FAIL  $(2) $$run  ($$log)"; failed="$$failed $$run"; \
	    fi; \
	done; \
	[ -z "$$failed" ] || { echo "$(2) runs failed:$$failed"; exit 1; }
endef

.PHONY: all poppy verilator poppy-runs verilator-runs verilator-build

# Both simulators run even when the first has a failed run.
all:
	@status=0; \
	$(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) poppy || status=1; \
	$(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) verilator || status=1; \
	$(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) extra || status=1; \
	exit $$status

# ------------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------------

poppy: poppy-runs poppy-port
	$(call judge,$(BUILD)/poppy,poppy)

# The partition's own testbench reaches its pending maps across resets,
# which the top's testbench reaches only through hops.
PORT_RTL := $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
            $(ROOT)/designs/bhs_port.json)

.PHONY: poppy-port
poppy-port:
	@mkdir -p $(BUILD)/poppy
	@cd $(ROOT) && poppy sim -DFUNCTIONAL $(KIT_MODELS) $(PORT_RTL) tb/bhs_port_tb.sv --top bhs_port_tb \
	    --seed $(SEED) > $(BUILD)/poppy/port_tb.log 2>&1; \
	    status=$$?; last=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/poppy/port_tb.log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS  poppy port_tb"; \
	    else echo "FAIL  poppy port_tb  ($(BUILD)/poppy/port_tb.log)"; exit 1; fi

poppy-runs:
	@mkdir -p $(BUILD)/poppy
	@cd $(ROOT) && for run in $(RUNS); do \
	    poppy sim -DFUNCTIONAL $(KIT_MODELS) -f tb/files.f --top bhs_tb --seed $(SEED) \
	        +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/poppy/$$run.log 2>&1; \
	    echo "ran   poppy $$run (exit $$?)"; \
	done

# ------------------------------------------------------------------------
# Verilator, as sign-off builds the bench
# ------------------------------------------------------------------------

VERILATOR_OBJ := $(BUILD)/verilator/obj

verilator: verilator-runs
	$(call judge,$(BUILD)/verilator,verilator)

verilator-build:
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module bhs_tb -Mdir $(VERILATOR_OBJ) \
	    $(KIT_MODELS) -f tb/files.f > $(BUILD)/verilator/build.log 2>&1 \
	    || { tail -n 20 $(BUILD)/verilator/build.log; exit 1; }

verilator-runs: verilator-build
	@cd $(ROOT) && for run in $(RUNS); do \
	    $(VERILATOR_OBJ)/Vbhs_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	        +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/verilator/$$run.log 2>&1; \
	    echo "ran   verilator $$run (exit $$?)"; \
	done

# ------------------------------------------------------------------------
# Reset and realignment bench, in both simulators
# ------------------------------------------------------------------------

# A bench of its own beside the locked one, run by sign-off as an extra
# bench of the top. HOP_PROBE builds its bus_hop monitor, which reads a
# net inside the top and is left out of the sign-off runs.
EXTRA_TOP  := bhs_reset_hop_tb
EXTRA_RUNS ?= cut_reads realign reset_realign realign_launch
EXTRA_OBJ  := $(BUILD)/extra/verilator/obj

.PHONY: extra extra-poppy extra-verilator extra-poppy-runs extra-verilator-runs

extra:
	@status=0; \
	$(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) extra-poppy || status=1; \
	$(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) extra-verilator || status=1; \
	exit $$status

extra-poppy extra-verilator: RUNS = $(EXTRA_RUNS)

extra-poppy: extra-poppy-runs
	$(call judge,$(BUILD)/extra/poppy,poppy)

extra-poppy-runs:
	@mkdir -p $(BUILD)/extra/poppy
	@cd $(ROOT) && for run in $(EXTRA_RUNS); do \
	    poppy sim -DFUNCTIONAL -DHOP_PROBE $(KIT_MODELS) -f tb/files.f tb/bhs_reset_hop_tb.sv --top $(EXTRA_TOP) \
	        --seed $(SEED) +test=$$run +period_ns=$(PERIOD_NS) > $(BUILD)/extra/poppy/$$run.log 2>&1; \
	    echo "ran   poppy $$run (exit $$?)"; \
	done

extra-verilator: extra-verilator-runs
	$(call judge,$(BUILD)/extra/verilator,verilator)

extra-verilator-runs:
	@mkdir -p $(BUILD)/extra/verilator
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL -DHOP_PROBE \
	    --x-initial unique --x-assign unique --top-module $(EXTRA_TOP) -Mdir $(EXTRA_OBJ) \
	    $(KIT_MODELS) -f tb/files.f tb/bhs_reset_hop_tb.sv > $(BUILD)/extra/verilator/build.log 2>&1 \
	    || { tail -n 20 $(BUILD)/extra/verilator/build.log; exit 1; }
	@cd $(ROOT) && for run in $(EXTRA_RUNS); do \
	    $(EXTRA_OBJ)/V$(EXTRA_TOP) +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	        +test=$$run +period_ns=$(PERIOD_NS) > $(BUILD)/extra/verilator/$$run.log 2>&1; \
	    echo "ran   verilator $$run (exit $$?)"; \
	done
