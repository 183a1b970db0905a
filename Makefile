# ------------------------------------------------------------------------
# Makefile
# Kelpfish-BHS build, test and sign-off entry points
# ------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: help ci test model vectors bench docs-check
.PHONY: port top views views-check-bad integration-doc signoff release clean

help:
	@echo "make ci          CI steps (the test command)"
	@echo "make model       reference model checks"
	@echo "make bench       every testbench run in the simulator"
	@echo "make port        partition from RTL to GDS and views"
	@echo "make top         top level from RTL to GDS"
	@echo "make views       hand-off views and integration reports of both levels"
	@echo "make signoff     both levels rebuilt and signed off, with own checks"

# ------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------

ci test:
	bash scripts/ci_steps.sh

model:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	$(MAKE) -f tools/sim.mk all

docs-check:
	@for f in README.md doc/*.rst runs/*.rst tools/README.rst model/README.rst; do \
	    case $$f in *.md) continue;; esac; \
	    $(PYTHON) -m docutils --halt=2 --report=2 $$f /dev/null || exit 1; \
	done; echo "documents parse"

# ------------------------------------------------------------------------
# CI flow steps
# ------------------------------------------------------------------------

.PHONY: port-ci-place port-ci-equivalence port-ci-floorplan port-ci-early top-ci-early

port-ci-place:
	$(MAKE) -f tools/flow.mk ci-flow

port-ci-equivalence:
	$(MAKE) -f tools/flow.mk ci-equivalence

port-ci-floorplan:
	$(MAKE) -f tools/flow.mk ci-floorplan

port-ci-early:
	$(MAKE) -f tools/flow.mk ci-early

# The top's synthesis reads the partition's timing view, so the partition is
# taken to its views first.
top-ci-early:
	$(MAKE) -f tools/flow.mk views
	$(MAKE) -f tools/top.mk synth
	$(MAKE) -f tools/top.mk ci-early

# ------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------

# The layouts repeat exactly only at a fixed thread count, and the
# recorded figures in runs/signoff.csv come from runs at 8 threads.
LAYOUT_CORES ?= 8

port:
	$(MAKE) -f tools/flow.mk all NUM_CORES=$(LAYOUT_CORES)

top:
	$(MAKE) -f tools/top.mk all NUM_CORES=$(LAYOUT_CORES)

# The views are taken from the routed and signed-off levels of release 1.1
# (make signoff), so that no flow stage is rerun here.
views:
	$(MAKE) -f tools/views.mk all TOP_BUILD=$(CURDIR)/build/bhs_top_eco PORT_BUILD=$(CURDIR)/build/bhs_port_eco
	$(MAKE) -f scripts/checks.mk integration-reports $(ECO_CHECKS)

views-check-bad:
	$(MAKE) -f tools/views.mk check-bad
	$(MAKE) -f scripts/checks.mk integration-reports-bad

# Refreshes the generated tables and the drop map of the integration notes
# from the last views run.
integration-doc:
	test -s build/views/reports/summary.txt
	mkdir -p doc/generated
	cp build/views/reports/*.inc doc/generated/
	cp build/views/reports/bhs_top_ir_vdd.png doc/images/

# Release 1.0 is rebuilt first, since the ECO starts from its databases.
# The top's sign-off reads the partition's report, so the partition comes
# first at each release. The own checks run after all four, each to its end.
ECO_CHECKS = PORT_BUILD=build/bhs_port_eco TOP_BUILD=build/bhs_top_eco CHECKS_OUT=build/checks_eco \
             PORT_PLACED_DEF=build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/3_place.def \
             FOUR_STATE_ROOT=build/eco/src

signoff: port top eco
	signoff run signoff/bhs_port.toml -j 8 --out build/bhs_port/signoff
	signoff run signoff/bhs_top.toml -j 8 --out build/bhs_top/signoff
	signoff run signoff/bhs_port_eco.toml -j 8 --out build/bhs_port_eco/signoff
	signoff run signoff/bhs_top_eco.toml -j 8 --out build/bhs_top_eco/signoff
	status=0; \
	$(MAKE) -k -f scripts/checks.mk checks || status=1; \
	$(MAKE) -k -f scripts/checks.mk checks $(ECO_CHECKS) || status=1; \
	exit $$status

# The release bars of the sign-off command on both levels of release 1.1,
# after a whole make signoff of the same checkout.
release:
	signoff run signoff/bhs_port_eco.toml -j 8 --release --out build/release/bhs_port_eco
	signoff run signoff/bhs_top_eco.toml -j 8 --release --out build/release/bhs_top_eco

# The kit's extra DRC rules on the top of release 1.1, in a run of their own
extra-drc:
	signoff run signoff/bhs_top_eco_drc.toml --only drc -j 4 --out build/bhs_top_eco/signoff_drc

# ------------------------------------------------------------------------
# Release 1.1 ECO
# ------------------------------------------------------------------------

# The frozen sources stay as released. The patches in eco/ are applied to
# a copy, and only files whose content changed are written, so that a
# stage after it is made again only when its inputs really changed.
ECO_SRC := build/eco/src

.PHONY: eco eco-src eco-vectors eco-vectors-check extra-drc
eco: eco-src
	$(MAKE) -f tools/eco.mk all NUM_CORES=$(LAYOUT_CORES)

eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC).new/
	for patch in eco/*.patch; do \
	    patch -d $(ECO_SRC).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC).new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	rm -rf $(ECO_SRC).new

# The vectors of release 1.1 come from the patched model, and the
# committed copy must equal a fresh run.
eco-vectors: eco-src
	$(PYTHON) $(ECO_SRC)/model/gen_vectors.py eco/cases

eco-vectors-check: eco-src
	rm -rf build/eco/cases
	mkdir -p build/eco/cases
	$(PYTHON) $(ECO_SRC)/model/gen_vectors.py build/eco/cases
	diff -r eco/cases build/eco/cases
	@echo "release 1.1 vectors match their generator"

clean:
	rm -rf build/*
