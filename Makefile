# ------------------------------------------------------------------------
# Makefile
# Kelpfish-BHS build, test and sign-off entry points
# ------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= python3

.PHONY: help ci test model vectors vectors-check bench docs-check
.PHONY: port top views views-check-bad views-compare views-compare-bad integration-doc signoff release clean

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

# The committed vectors must equal a fresh run of their generator.
vectors-check:
	rm -rf build/ci/cases
	mkdir -p build/ci/cases
	$(PYTHON) model/gen_vectors.py build/ci/cases
	diff -r tests/cases build/ci/cases
	@echo "vectors match their generator"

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

# The partition on a second global placement, every other setting as the
# release's, through routing and the sign-off extraction, with its tree by
# kind of register: the designed tree must not move with the placement.
PORT_SEED2 := build/bhs_port_seed2

.PHONY: port-seed2
port-seed2:
	$(MAKE) -f tools/flow.mk finish clock-figures BUILD=$(abspath $(PORT_SEED2)) NUM_CORES=$(LAYOUT_CORES) \
	    SIGNOFF_CONFIG=$(abspath signoff/bhs_port_seed2.toml) GLOBAL_PLACEMENT_ARGS="-random_seed 2"
	$(MAKE) -f scripts/checks.mk port-tree-segments PORT_BUILD=$(PORT_SEED2) CHECKS_OUT=$(PORT_SEED2)/checks \
	    PORT_SIGNOFF_REPORT=$(PORT_SEED2)/extraction/report.json

# The views are taken from the routed and signed-off levels (make signoff),
# so that no flow stage is rerun here.
views:
	$(MAKE) -f tools/views.mk all
	$(MAKE) -f scripts/checks.mk integration-reports

views-check-bad:
	$(MAKE) -f tools/views.mk check-bad
	$(MAKE) -f scripts/checks.mk integration-reports-bad

# The views against those of release 3.1, kept compressed in
# views/release-3.1 as make views wrote them from a clean build of 1731f64:
# the abstracts line by line and the timing views arc by arc, every
# table's shift listed in build/views/shifts_3.1. The pins' antenna
# figures follow each build's own wiring, so they are counted apart.
VIEWS_RELEASE  := 3.1
VIEWS_BASE     := build/views_$(VIEWS_RELEASE)

# An abstract as compared: every line but the pins' antenna figures
abstract = <(grep -v ANTENNA $(1))
VIEW_LIBRARIES := bhs_port_slow_1p08V_125C bhs_port_typ_1p20V_25C bhs_port_fast_1p32V_m40C \
                  bhs_top_slow_1p08V_125C bhs_top_typ_1p20V_25C bhs_top_fast_1p32V_m40C

.PHONY: views-base
views-base:
	rm -rf $(VIEWS_BASE)
	mkdir -p $(VIEWS_BASE)
	for file in views/release-$(VIEWS_RELEASE)/*.gz; do gunzip -c $$file > $(VIEWS_BASE)/$$(basename $$file .gz); done
	cd $(VIEWS_BASE) && sha256sum -c $(CURDIR)/views/release-$(VIEWS_RELEASE)/SHA256SUMS

views-compare: views-base
	test -s build/views/SHA256SUMS
	mkdir -p build/views/shifts_$(VIEWS_RELEASE)
	set -o pipefail; for level in bhs_port bhs_top; do \
	    diff $(call abstract,$(VIEWS_BASE)/$$level.lef) $(call abstract,build/views/lef/$$level.lef) || exit 1; \
	    echo "$$level.lef: size, pins, shapes and obstructions equal to release $(VIEWS_RELEASE)'s"; \
	    echo "$$level.lef: $$(diff $(VIEWS_BASE)/$$level.lef build/views/lef/$$level.lef | grep -c '^>') antenna lines differ"; \
	done | tee build/views/compare_lef_$(VIEWS_RELEASE).txt
	set -o pipefail; for library in $(VIEW_LIBRARIES); do \
	    echo "== $$library"; \
	    $(PYTHON) scripts/views/compare_liberty.py $(VIEWS_BASE)/$$library.lib build/views/lib/$$library.lib \
	        --list build/views/shifts_$(VIEWS_RELEASE)/$$library.txt || exit 1; \
	done | tee build/views/compare_$(VIEWS_RELEASE).txt

# An arc whose related pin is renamed must fail the comparison.
views-compare-bad: views-base
	mkdir -p build/views_bad
	sed '0,/related_pin : "clk";/s//related_pin : "clk_bad";/' build/views/lib/bhs_port_slow_1p08V_125C.lib \
	    > build/views_bad/bhs_port_slow_1p08V_125C.lib
	set -o pipefail; ! $(PYTHON) scripts/views/compare_liberty.py $(VIEWS_BASE)/bhs_port_slow_1p08V_125C.lib \
	    build/views_bad/bhs_port_slow_1p08V_125C.lib | tee build/views_bad/compare.txt
	grep -q "^arc in the new view only: .* from clk_bad" build/views_bad/compare.txt
	@echo "the comparison failed on a renamed arc, as it must"
	sed '0,/RECT /s/RECT \+\([0-9.]*\)/RECT  1\1/' build/views/lef/bhs_port.lef > build/views_bad/bhs_port.lef
	! diff -q $(call abstract,$(VIEWS_BASE)/bhs_port.lef) $(call abstract,build/views_bad/bhs_port.lef)
	@echo "the abstract comparison failed on a moved pin shape, as it must"

# Refreshes the generated tables and the drop map of the integration notes
# from the last views run.
integration-doc:
	test -s build/views/reports/summary.txt
	mkdir -p doc/generated
	cp build/views/reports/*.inc doc/generated/
	cp build/views/reports/bhs_top_ir_vdd.png doc/images/

# The top's sign-off reads the partition's report, so the partition comes
# first. The own checks run after both, each to its end.
signoff: port top
	signoff run signoff/bhs_port.toml -j 8 --out build/bhs_port/signoff
	signoff run signoff/bhs_top.toml -j 8 --out build/bhs_top/signoff
	$(MAKE) -k -f scripts/checks.mk checks

# The release bars of the sign-off command on both levels, after a whole
# make signoff of the same checkout. The top reads the partition's report
# from make signoff, so the two runs go side by side.
RELEASE_CONFIGS := bhs_port bhs_top

release:
	$(MAKE) -j 2 $(addprefix release-,$(RELEASE_CONFIGS))

release-%:
	signoff run signoff/$*.toml -j 4 --release --out build/release/$* > build/release_$*.log 2>&1; \
	    status=$$?; tail -n 1 build/release_$*.log; exit $$status

# The kit's extra DRC rules on the top, in a run of their own
.PHONY: extra-drc
extra-drc:
	signoff run signoff/bhs_top_drc.toml --only drc -j 4 --out build/bhs_top/signoff_drc

# The kit's antenna deck with diffusion counted layer by layer, on the
# top's GDS with the partitions in it. It runs for over half an hour.
.PHONY: antenna-strict
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py --gds build/bhs_top/orfs/results/ihp-sg13g2/bhs_top/base/6_final.gds \
	    --top bhs_top --work build/antenna_strict --threads 4

# A gate under 3,600 um2 of Metal1 whose driver joins it only on Metal2,
# which the kit's own deck passes, must fail.
.PHONY: antenna-strict-bad
antenna-strict-bad:
	mkdir -p build/antenna_bad
	$(PYTHON_EXE) scripts/antenna_bad_gds.py build/antenna_bad/antenna_bad.gds
	set -o pipefail; ! $(PYTHON) scripts/antenna_strict.py --gds build/antenna_bad/antenna_bad.gds --top antenna_bad \
	    --work build/antenna_bad --threads 2 | tee build/antenna_bad/report.txt
	grep -q "Ant.b_Metal1 .* 1 markers" build/antenna_bad/report.txt
	@echo "strict antenna deck failed on the bad layout, as it must"

# ------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------

# A functional change to a routed base: the patches in eco/ are applied to
# a copy of the sources, and tools/eco.mk carries the changed cones into
# the base's routed database.
.PHONY: eco
eco:
	$(MAKE) -f tools/eco.mk all NUM_CORES=$(LAYOUT_CORES)

clean:
	rm -rf build/*
