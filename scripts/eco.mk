# Release 1.1 sources: a copy of the released tree with the patches in eco/

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := Makefile tools flow rtl tb tests constraints scripts model macros design.json
ECO_TREE_FILES = $(shell git ls-files --cached --others --exclude-standard $(ECO_TREE) 2>/dev/null || find $(ECO_TREE) -type f)

.PHONY: eco-source

eco-source: $(ECO_DIR)/design.json

# A stamp that changes only with the content of the tree or of the patches.
# Argument: the patches.
source_stamp = @set -e; mkdir -p $(@D); sha256sum $(ECO_TREE_FILES) $(1) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the tree, apply the patches in the order given, and write a design
# description whose paths count from the project's root. Arguments: name,
# copy, patches, design description.
patched_copy = @set -e; rm -f $(4); echo "$(1): copying the released sources to $(2)"; \
  rm -rf $(2).new; mkdir -p $(2).new; tar cf - $(ECO_TREE_FILES) | tar xf - -C $(2).new; \
  for patch in $(3); do \
    echo "$(1): applying $$patch"; \
    patch -p1 -s --no-backup-if-mismatch -d $(2).new < $$patch || exit 1; \
  done; \
  rm -rf $(2); mv $(2).new $(2); \
  python3 scripts/eco_design.py $(2)/design.json $(2) $(4)

$(ECO_DIR)/source.sha256: FORCE
	$(call source_stamp,$(ECO_PATCHES))

$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha256
	$(call patched_copy,eco,$(ECO_SRC),$(ECO_PATCHES),$@)

# Checks and views of the ECO's layout, run in the patched copy so that they
# read the 1.1 constraints, tests and scripts
ECO_RESULT := $(abspath $(ECO_DIR)/layout)
ECO_COPY = $(MAKE) --no-print-directory -C $(ECO_SRC)
ECO_VIEWS := views_1_1
ECO_FROZEN := signoff/pbuf_eco_frozen.toml
ECO_FROZEN_START := build/flow/results/asap7/pbuf/base/7_eco.def

.PHONY: eco-frozen eco-frozen-check eco-checks eco-picture eco-handoff eco-handoff-update

# The [frozen] table of the ECO's configuration, from the stage's list
eco-frozen:
	python3 scripts/frozen_table.py $(ECO_RESULT)/changes.txt $(ECO_FROZEN_START) $(ECO_FROZEN)

eco-frozen-check:
	@python3 scripts/frozen_table.py $(ECO_RESULT)/changes.txt $(ECO_FROZEN_START) $(ECO_DIR)/frozen.toml > /dev/null
	@diff $(ECO_FROZEN) $(ECO_DIR)/frozen.toml && echo "eco-frozen-check: $(ECO_FROZEN) lists what the ECO changed" \
	  || { echo "eco-frozen-check: $(ECO_FROZEN) differs from the ECO's list; run make eco-frozen and commit it"; exit 1; }

# The own checks, the per-bus report with the interrupt's row, the reset
# check, the scan flush with its spare cells, the floorplan check, the pin
# orders and the exceptions page, each on release 1.1
eco-checks: eco-source
	@test -f $(ECO_RESULT)/pbuf.odb || { echo "eco-checks: no ECO layout, run make eco-layout first"; exit 1; }
	$(MAKE) --no-print-directory eco-frozen-check
	$(ECO_COPY) own-checks CHECKS_DB=$(ECO_RESULT)/pbuf.odb CHECKS_SPEF=$(ECO_RESULT)/pbuf.spef CHECKS_DIR=$(abspath build/own_checks_1_1)
	$(ECO_COPY) gray-report GRAY_DB=$(ECO_RESULT)/pbuf.odb GRAY_SPEF_SS=$(ECO_RESULT)/pbuf.spef \
	  GRAY_DIR=$(abspath build/gray_report_1_1) GRAY_REPORT=$(abspath reports/gray_buses_1_1.rst) GRAY_ROOT=$(CURDIR)
	$(ECO_COPY) reset-check SIM_CHECKS_DIR=$(abspath build/sim_checks_1_1)
	$(ECO_COPY) scan-flush NETLIST=$(ECO_RESULT)/pbuf.v SIM_CHECKS_DIR=$(abspath build/sim_checks_1_1)
	$(ECO_COPY) scan-flush-spare-bad NETLIST=$(ECO_RESULT)/pbuf.v SIM_CHECKS_DIR=$(abspath build/sim_checks_1_1)
	python3 $(ECO_SRC)/scripts/check_floorplan.py --def $(ECO_RESULT)/pbuf.def --config flow/config.mk
	$(ECO_COPY) views-check PINS_DEF=$(ECO_RESULT)/pbuf.def PINS_DIR=$(abspath $(ECO_VIEWS)/pins) EXCEPTIONS_DOC=$(abspath doc/exceptions.rst)

# The picture of the ECO's layout, with its cells and the spares marked
eco-picture:
	QT_QPA_PLATFORM=offscreen openroad -python -exit flow/eco/picture.py \
	  $(ECO_RESULT)/pbuf.def $(ECO_RESULT)/changes.txt $(ECO_RESULT)/pbuf_eco.png

# The hand-off views of release 1.1 from the ECO's database, with the
# patched constraints, in a folder of their own
eco-handoff: eco-source
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(ECO_RESULT)/pbuf.odb HANDOFF_DIR=build/handoff_1_1 \
	  HANDOFF_SDC_DIR=$(abspath $(ECO_SRC)/constraints) HANDOFF_MANIFEST=$(ECO_VIEWS)/MANIFEST.sha256 \
	  HANDOFF_SDC_SOURCE='constraints/$$$$mode.sdc with eco/2_constraints.patch' HANDOFF_SDC_PATHS="constraints eco/2_constraints.patch"

eco-handoff-update:
	$(MAKE) --no-print-directory handoff-update HANDOFF_DIR=build/handoff_1_1 HANDOFF_VIEWS=$(ECO_VIEWS)

# What CI runs of release 1.1: the bench on the patched RTL, and the early
# sign-off of the synthesized 1.1 netlist, which fails on an unconstrained
# endpoint or a constraint that matches nothing
.PHONY: eco-function eco-early
eco-function: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/ci/eco_function

eco-early: eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_SYNTH_DIR)/pbuf.v -j 4 --out build/ci/eco_early

# The model's and the scripts' tests and the exceptions page, on the patched copy
.PHONY: eco-unit
eco-unit: eco-source
	$(ECO_COPY) unit
	$(ECO_COPY) exceptions-check EXCEPTIONS_DOC=$(abspath doc/exceptions.rst)
