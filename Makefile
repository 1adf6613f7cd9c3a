# Donaghadee-PBUF

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/layout.mk
include tools/sim_checks.mk
include tests/checks.mk
include tests/port_reset.mk
include scripts/checks.mk
include tools/handoff.mk
include scripts/views.mk
include scripts/eco.mk
include tools/eco.mk
include scripts/eco_1_2.mk
include tools/eco_1_2.mk
include scripts/grade_1200.mk
include tools/grade_1200.mk
include scripts/grade_1200_layout.mk
include scripts/supply_pins.mk

SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG := signoff/pbuf.toml
ECO_CONFIG := signoff/pbuf_eco.toml
PYTEST ?= python3 -m pytest

.PHONY: help ci unit function place placed-netlist scan-flush-placed early equiv-placed needs signoff picture bumps model clean

help:
	@echo "make ci           what CI runs: unit tests, bench and mutants, placement, equivalence, early sign-off"
	@echo "make function     sign-off of the bench, coverage and mutants on the RTL"
	@echo "make place        synthesis and layout through placement, with the placement checks"
	@echo "make early        early sign-off of the placed design"
	@echo "make equiv-placed equivalence of the placed, scanned netlist with the RTL"
	@echo "make picture      layout picture of the placed design"
	@echo "make sim          every bench run in the four-state simulator"
	@echo "make reset-check  four-state check that no control output is unknown after reset"
	@echo "make sequence-wrap bench run of the sequence wrap, with the queue table preloaded"
	@echo "make scan-flush   scan shift through every chain of NETLIST"
	@echo "make own-checks   Gray buses, synchronizers, clock insertion and skew, SLVT, utilization"
	@echo "make views-check  pin orders against the routed DEF (PINS_DEF), the exceptions page against both modes"
	@echo "make model        protocol models (outside CI)"
	@echo "make needs        what make signoff needs, checked first by it"
	@echo "make signoff      every stage to GDS, the own checks and the whole sign-off of release 1.0,"
	@echo "                  then the release 1.1 ECO on that layout and the release 1.2 ECO on 1.1,"
	@echo "                  each with its own checks and sign-off (outside CI);"
	@echo "                  then the 1.2 GHz grade from synthesis to GDS with its views, own checks"
	@echo "                  and whole sign-off;"
	@echo "                  SIGNOFF_FLAGS=--record renews runs/signoff.csv"
	@echo "make eco-layout   the release 1.1 ECO on the routed 1.0 design (build/eco/layout)"
	@echo "make eco-checks   the own checks of the ECO, run in the patched copy of the sources"
	@echo "make eco12-layout the release 1.2 metal-only ECO on the routed 1.1 design (build/eco_1_2/layout)"
	@echo "make eco12-checks the own checks of release 1.2, run in its patched copy"
	@echo "make handoff      hand-off views of the routed design in build/handoff, handoff-check against views/"
	@echo "make grade-bench-check the 1.2 GHz grade's bench copy against the locked bench and its patch"
	@echo "make grade-place  synthesis and placement of the 1.2 GHz grade (build/grade_1200)"
	@echo "make grade-place-check  the same with the placement and floorplan checks, as make place"
	@echo "make grade-scan-flush-placed, grade-equiv-placed, grade-early  the grade's placed design, as release 1.0's"
	@echo "make grade-equiv-placed-bad  the grade's equivalence check on a changed netlist, which must fail (outside CI)"
	@echo "make grade-cts    its clock trees and the own checks on them; make grade-place-report its timing"
	@echo "make grade-final  its routing and finishing; make grade-eco its ECO, written as 7_eco"
	@echo "make grade-eco-signoff  its second ECO round on the sign-off's extraction, written as 8_eco"
	@echo "make grade-handoff, grade-checks  its views in build/handoff_2_2 and its own checks"
	@echo "make grade-port-window, grade-hold-classes, grade-hold-gap  its port windows and hold reports"
	@echo "make grade-picture the routed grade and one channel's port group"
	@echo "make grade-power-groups  power of a sign-off run (GRADE_POWER_SIGNOFF) by group and by unit"
	@echo "make grade-hold-budget, grade-hold-margin  hold buffers of the routed grade against 4,100,"
	@echo "                  and every end's hold slack of a sign-off run (GRADE_MARGIN_SIGNOFF) against 5 ps"

# What CI runs. The two placements and their early sign-off runs take the
# longest, so they are listed first.
CI_STEPS := tools-check unit place grade-place-check function early grade-early \
  scan-flush-placed equiv-placed grade-scan-flush-placed grade-equiv-placed \
  reset-check port-reset port-reset-bad supply-pins-unit supply-pins-bad sequence-wrap exceptions-check \
  eco-unit eco-function eco-early eco12-unit eco12-function eco12-early grade-unit grade-bench-check grade-bench-check-bad grade-function \
  grade-checks-unit
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Run one synthesis at a time in CI, since each takes 8 threads
ifeq ($(MAKECMDGOALS),ci)
grade-synth: | synth
eco-synth: | grade-synth
eco12-synth: | eco-synth
endif

# Unit tests of the reference model and of the scan scripts
unit:
	@echo "unit: reference model and scan scripts"
	$(PYTEST) -q tests/test_model.py tests/test_scan_scripts.py

# Bench, coverage and mutants on the RTL
function:
	@echo "function: bench, coverage and mutants"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function

# Synthesis, floorplan and placement with the placement checks
place: synth flow-place
	@echo "place: floorplan check and own timing check tests"
	$(PYTEST) -q tests/test_floorplan_check.py tests/test_own_checks.py

# Netlist of the placed design, with its scan chains
placed-netlist: place
	$(MAKE) --no-print-directory $(LAYOUT_WORK)/pbuf_placed.v

# Scan flush through every chain of the placed netlist
scan-flush-placed: placed-netlist
	$(MAKE) --no-print-directory scan-flush NETLIST=$(LAYOUT_WORK)/pbuf_placed.v

# Placed netlist, with its scan chains, against the RTL
equiv-placed: placed-netlist
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_WORK)/pbuf_placed.v EQUIV_SCAN=1 EQUIV_DIR=build/equiv_placed

# Early sign-off on the placed DEF
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_WORK)/pbuf_placed.def -j 4 --out build/ci/early

# What make signoff needs beyond CI's tools: Python packages, the kit and
# the commands of the views, pictures and patches. It stops at the first
# missing one.
NEEDS_COMMANDS := klayout convert patch sha256sum tar git
NEEDS_PYTHON := pytest klayout
needs: tools-check
	@for command in $(NEEDS_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "needs: the command $$command is missing"; exit 1; }; \
	done
	@for module in $(NEEDS_PYTHON); do \
	  python3 -c "import $$module" 2> /dev/null || { echo "needs: the Python package $$module is missing (python3 -m pip install $$module)"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "needs: FLOW_HOME must name OpenROAD-flow-scripts' flow folder, with the asap7 platform"; exit 1; }
	@test -d "$(PDK_ROOT)" || { echo "needs: PDK_ROOT must name the folder of the process kits"; exit 1; }
	@echo "needs: $(NEEDS_COMMANDS), Python $(NEEDS_PYTHON), FLOW_HOME and PDK_ROOT present"

# Every stage from the RTL to GDS, the project's own checks and the whole
# sign-off of release 1.0, then the release 1.1 ECO on its layout and the
# release 1.2 ECO on that, each with its own checks and sign-off. A
# release's sign-off runs in its own folder beside the next release's build.
# The 1.2 sign-off waits for the 1.1 one, so that two records are never
# written at once, and then has the machine to itself.
SIGNOFF_THREADS_pbuf := 7
SIGNOFF_THREADS_pbuf_eco := 7
SIGNOFF_THREADS_pbuf_eco_1_2 := 14

# Run one configuration's sign-off, its log beside its folder, since a run
# empties the folder. Arguments: configuration, folder name.
signoff_release = @mkdir -p build/signoff; echo "signoff: $(1), log in build/signoff/$(2).log"; \
  $(SIGNOFF) run $(1) -j $(SIGNOFF_THREADS_$(2)) $(SIGNOFF_FLAGS) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" build/signoff/$(2).log | sed "s/^/$(2): /"; exit $$status

.PHONY: build-1-0 build-1-1 build-1-2 build-2-2 signoff-1-0 signoff-1-1 signoff-1-2 signoff-2-2

signoff:
	$(MAKE) --no-print-directory needs
	$(MAKE) --no-print-directory -j 3 signoff-1-0 signoff-1-1 signoff-1-2
	$(MAKE) --no-print-directory signoff-2-2
	@for name in pbuf pbuf_eco pbuf_eco_1_2 pbuf_1200; do tail -1 build/signoff/$$name.log; done

build-1-0:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory flow-eco
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(LAYOUT_RESULTS)/7_eco.odb CHECKS_SPEF=$(LAYOUT_RESULTS)/7_eco.spef
	$(MAKE) --no-print-directory own-checks-report CHECKS_DB=$(LAYOUT_RESULTS)/7_eco.odb
	$(MAKE) --no-print-directory gray-report
	$(MAKE) --no-print-directory reset-check
	$(MAKE) --no-print-directory scan-flush NETLIST=$(LAYOUT_RESULTS)/7_eco.v
	$(MAKE) --no-print-directory views-check PINS_DEF=$(LAYOUT_RESULTS)/7_eco.def
	$(MAKE) --no-print-directory handoff

build-1-1: build-1-0
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-handoff

build-1-2: build-1-1
	$(MAKE) --no-print-directory eco12-synth
	$(MAKE) --no-print-directory eco12-layout
	$(MAKE) --no-print-directory eco12-checks
	$(MAKE) --no-print-directory eco12-handoff

signoff-1-0: build-1-0
	$(call signoff_release,$(SIGNOFF_CONFIG),pbuf)

signoff-1-1: build-1-1
	$(call signoff_release,$(ECO_CONFIG),pbuf_eco)

signoff-1-2: build-1-2 signoff-1-1
	$(call signoff_release,$(ECO12_CONFIG),pbuf_eco_1_2)

# Release 2.2, the 1.2 GHz speed grade: synthesis and layout anew in its
# copy, its ECO, views and own checks, then its whole sign-off once the
# others are done. The hold budget and the hold margin of every end are
# targets of the release: a miss is printed and listed, and the sign-off
# still runs. Releases 2.0 and 2.1 build from their own release commits.
build-2-2:
	$(MAKE) --no-print-directory grade-bench-check
	$(MAKE) --no-print-directory grade-final
	$(MAKE) --no-print-directory grade-eco
	$(MAKE) --no-print-directory grade-eco-signoff
	$(MAKE) --no-print-directory grade-handoff
	$(MAKE) --no-print-directory grade-handoff-check
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-chain-table
	$(MAKE) --no-print-directory grade-chain-table-bad
	-$(MAKE) --no-print-directory grade-hold-budget

SIGNOFF_THREADS_pbuf_1200 := 14
signoff-2-2: build-2-2
	$(call signoff_release,$(GRADE_CONFIG) $(GRADE_SIGNOFF_VARS),pbuf_1200)
	$(MAKE) --no-print-directory grade-power-groups GRADE_POWER_OUT=reports/power_groups_2_2.txt
	-$(MAKE) --no-print-directory grade-hold-margin

picture: flow-picture

# Bump source points for the IR-drop check, from the placed power grid
bumps: place
	python3 scripts/bump_sources.py $(LAYOUT_WORK)/pbuf_placed.def signoff/bumps.toml

model:
	$(MAKE) -f model/model.mk model

clean:
	rm -rf build/*
