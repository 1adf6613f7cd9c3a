# Donaghadee-PBUF

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/layout.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/pbuf.toml
PYTEST ?= python3 -m pytest

.PHONY: help ci unit function place early equiv-placed picture model clean

help:
	@echo "make ci           what CI runs: unit tests, bench and mutants, placement, equivalence, early sign-off"
	@echo "make function     sign-off of the bench and mutants on the RTL"
	@echo "make place        synthesis and layout through placement, with the placement checks"
	@echo "make early        early sign-off of the placed design"
	@echo "make equiv-placed equivalence of the placed, scanned netlist with the RTL"
	@echo "make picture      layout picture of the placed design"
	@echo "make sim          every bench run in the four-state simulator"
	@echo "make model        protocol models (outside CI)"

# What CI runs: the bench and mutants beside the layout, then the checks of
# the placed design
CI_STEPS := unit function place equiv-placed early
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Unit tests of the reference model and of the floorplan check
unit:
	@echo "unit: reference model"
	$(PYTEST) -q tests/test_model.py

# Bench and mutants on the RTL
function:
	@echo "function: bench and mutants"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/ci/function

# Synthesis, floorplan and placement with the placement checks
place: synth flow-place
	@echo "place: floorplan check tests"
	$(PYTEST) -q tests/test_floorplan_check.py

# Placed netlist, with its scan chains, against the RTL
equiv-placed: place $(LAYOUT_WORK)/pbuf_placed.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_WORK)/pbuf_placed.v EQUIV_SCAN=1 EQUIV_DIR=build/equiv_placed

# Early sign-off on the placed DEF
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_WORK)/pbuf_placed.def -j 4 --out build/ci/early

picture: flow-picture

model:
	$(MAKE) -f model/model.mk model

clean:
	rm -rf build/*
