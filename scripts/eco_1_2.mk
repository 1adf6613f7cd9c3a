# Release 1.2 sources: the released tree with the 1.1 patches in eco/ and
# then the 1.2 patches in eco/1_2/, in a build folder of its own

ECO12_DIR := build/eco_1_2
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := $(sort $(wildcard eco/1_2/*.patch))
ECO12_COPY = $(MAKE) --no-print-directory -C $(ECO12_SRC)

.PHONY: eco12-source

eco12-source: $(ECO12_DIR)/design.json

$(ECO12_DIR)/source.sha256: FORCE
	$(call source_stamp,$(ECO_PATCHES) $(ECO12_PATCHES))

# The 1.1 patches and then the 1.2 ones, each set in the order of its numbers
$(ECO12_DIR)/design.json: $(ECO12_DIR)/source.sha256
	$(call patched_copy,eco12,$(ECO12_SRC),$(ECO_PATCHES) $(ECO12_PATCHES),$@)

# Layers that the metal-only change may route on
PBUF_ECO_MIN_LAYER ?= M2
PBUF_ECO_MAX_LAYER ?= M4

# The stage's own targets on the changed paths, in ps. Timed by the stage
# (make eco12-gap), the 1.1 layout read up to 3.3 ps less setup slack than the
# 1.1 sign-off in each mode and corner, and up to 3.6 ps more hold slack
# (shift mode at FF), so each target carries that gap.
PBUF_ECO12_SETUP_TARGET ?= 3.3
PBUF_ECO12_HOLD_TARGET ?= 3.6

# The hand-off views of release 1.2 from the ECO's database, in a folder of
# their own
ECO12_RESULT := $(abspath $(ECO12_DIR)/layout)
ECO12_VIEWS := views_1_2

.PHONY: eco12-handoff eco12-handoff-update

eco12-handoff: eco12-source
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(ECO12_RESULT)/pbuf.odb HANDOFF_DIR=build/handoff_1_2 \
	  HANDOFF_SDC_DIR=$(abspath $(ECO12_SRC)/constraints) HANDOFF_MANIFEST=$(ECO12_VIEWS)/MANIFEST.sha256 \
	  HANDOFF_SDC_SOURCE='constraints/$$$$mode.sdc with eco/2_constraints.patch' HANDOFF_SDC_PATHS="constraints eco/2_constraints.patch"

eco12-handoff-update:
	$(MAKE) --no-print-directory handoff-update HANDOFF_DIR=build/handoff_1_2 HANDOFF_VIEWS=$(ECO12_VIEWS)

# What CI runs of release 1.2: the model's and scripts' tests and the
# exceptions page in the copy, the bench on the 1.2 RTL, and the early
# sign-off of the synthesized 1.2 netlist
ECO12_CONFIG := signoff/pbuf_eco_1_2.toml

.PHONY: eco12-unit eco12-function eco12-early

eco12-unit: eco12-source
	$(ECO12_COPY) unit
	$(ECO12_COPY) exceptions-check EXCEPTIONS_DOC=$(abspath doc/exceptions.rst)

eco12-function: eco12-source
	$(SIGNOFF) run $(ECO12_CONFIG) --only lock,design,bench -j 4 --out build/ci/eco12_function

eco12-early: eco12-synth
	$(SIGNOFF) run $(ECO12_CONFIG) --early $(ECO12_SYNTH_DIR)/pbuf.v -j 4 --out build/ci/eco12_early

# The own checks, the per-bus report with the interrupt's row, the reset
# check on the 1.2 RTL, the scan flush and the floorplan check with the used
# spares of the list of changes, the pin orders and the exceptions page, each
# on release 1.2
.PHONY: eco12-checks

eco12-checks: eco12-source
	@test -f $(ECO12_RESULT)/pbuf.odb || { echo "eco12-checks: no ECO layout, run make eco12-layout first"; exit 1; }
	$(ECO12_COPY) own-checks CHECKS_DB=$(ECO12_RESULT)/pbuf.odb CHECKS_SPEF=$(ECO12_RESULT)/pbuf.spef CHECKS_DIR=$(abspath build/own_checks_1_2)
	$(ECO12_COPY) own-checks-report CHECKS_DB=$(ECO12_RESULT)/pbuf.odb CHECKS_DIR=$(abspath build/own_checks_1_2) \
	  OWN_REPORT=$(abspath reports/own_checks_1_2.txt) OWN_CHECKOUT=$(shell git describe --always --dirty)
	sed -i 's#$(CURDIR)/##g' reports/own_checks_1_2.txt
	$(ECO12_COPY) gray-report GRAY_DB=$(ECO12_RESULT)/pbuf.odb GRAY_SPEF_SS=$(ECO12_RESULT)/pbuf.spef \
	  GRAY_DIR=$(abspath build/gray_report_1_2) GRAY_REPORT=$(abspath reports/gray_buses_1_2.rst) GRAY_ROOT=$(CURDIR)
	$(ECO12_COPY) reset-check SIM_CHECKS_DIR=$(abspath build/sim_checks_1_2)
	$(ECO12_COPY) scan-flush NETLIST=$(ECO12_RESULT)/pbuf.v SPARE_CHANGES=$(ECO12_RESULT)/changes.txt SIM_CHECKS_DIR=$(abspath build/sim_checks_1_2)
	$(ECO12_COPY) scan-flush-spare-unlisted-bad NETLIST=$(ECO12_RESULT)/pbuf.v SPARE_CHANGES=$(ECO12_RESULT)/changes.txt SIM_CHECKS_DIR=$(abspath build/sim_checks_1_2)
	python3 $(ECO12_SRC)/scripts/check_floorplan.py --def $(ECO12_RESULT)/pbuf.def --config flow/config.mk --changes $(ECO12_RESULT)/changes.txt
	$(ECO12_COPY) views-check PINS_DEF=$(ECO12_RESULT)/pbuf.def PINS_DIR=$(abspath $(ECO12_VIEWS)/pins) EXCEPTIONS_DOC=$(abspath doc/exceptions.rst)

# The pictures of the release 1.2 layout: the die with the spare groups and
# the used spares marked, and a close-up of the rewired spares and their nets
.PHONY: eco12-picture

eco12-picture:
	QT_QPA_PLATFORM=offscreen openroad -python -exit flow/eco_1_2/picture.py \
	  $(ECO12_RESULT)/pbuf.def $(ECO12_RESULT)/changes.txt $(ECO12_RESULT)
