# Layout of the 1.2 GHz grade from its clock trees to GDS, in its copy

.PHONY: grade-route grade-final

grade-route: grade-cts
	$(GRADE_LAYOUT) flow-route

grade-final: grade-route
	$(GRADE_LAYOUT) flow-final

# The project's own checks of the routed grade, run in its copy so that they
# read the grade's constraints and period: Gray buses, synchronizers, clock
# insertion and skew, SLVT share and utilization, the Gray report, the reset
# check, the scan flush through every chain, the floorplan and scan check,
# pin orders against release 1.2's and the exceptions page, and the supply
# pins against release 1.2's abstract
GRADE_VIEWS := views_2_2
GRADE_ROUTED = $(abspath $(GRADE_LAYOUT_WORK))/results/asap7/pbuf/base/8_eco

.PHONY: grade-checks grade-handoff grade-handoff-update grade-handoff-check

grade-checks: grade-source
	@test -f $(GRADE_ROUTED).odb || { echo "grade-checks: no routed grade, run make grade-eco-signoff first"; exit 1; }
	$(GRADE_COPY) own-checks CHECKS_DB=$(GRADE_ROUTED).odb CHECKS_SPEF=$(GRADE_ROUTED).spef CHECKS_DIR=$(abspath build/own_checks_2_2)
	$(GRADE_COPY) own-checks-report CHECKS_DB=$(GRADE_ROUTED).odb CHECKS_DIR=$(abspath build/own_checks_2_2) \
	  OWN_REPORT=$(abspath reports/own_checks_2_2.txt) OWN_CHECKOUT=$(shell git describe --always --dirty)
	sed -i 's#$(CURDIR)/##g' reports/own_checks_2_2.txt
	$(GRADE_COPY) gray-report GRAY_DB=$(GRADE_ROUTED).odb GRAY_SPEF_SS=$(GRADE_ROUTED).spef \
	  GRAY_DIR=$(abspath build/gray_report_2_2) GRAY_REPORT=$(abspath $(GRADE_VIEWS)/gray_buses.rst) GRAY_ROOT=$(CURDIR)
	$(GRADE_COPY) reset-check SIM_CHECKS_DIR=$(abspath build/sim_checks_2_2)
	$(GRADE_COPY) scan-flush NETLIST=$(GRADE_ROUTED).v SIM_CHECKS_DIR=$(abspath build/sim_checks_2_2)
	$(GRADE_COPY) scan-flush-bad NETLIST=$(GRADE_ROUTED).v SIM_CHECKS_DIR=$(abspath build/sim_checks_2_2)
	python3 $(GRADE_SRC)/scripts/check_floorplan.py --def $(GRADE_ROUTED).def --config $(GRADE_SRC)/flow/config.mk
	$(GRADE_COPY) views-check PINS_DEF=$(GRADE_ROUTED).def PINS_DIR=$(abspath views_1_2/pins) EXCEPTIONS_DOC=$(abspath doc/exceptions.rst)
	$(MAKE) --no-print-directory supply-pins SUPPLY_LEF=build/handoff_2_2/pbuf.lef

# Hand-off views of the routed grade, against views_2_2/MANIFEST.sha256
grade-handoff: grade-source
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(GRADE_ROUTED).odb HANDOFF_DIR=build/handoff_2_2 \
	  HANDOFF_SDC_DIR=$(abspath $(GRADE_SRC)/constraints) HANDOFF_MANIFEST=$(GRADE_VIEWS)/MANIFEST.sha256 \
	  HANDOFF_SDC_SOURCE='constraints/$$$$mode.sdc with eco/2_constraints.patch and grade_1200/2_constraints.patch' \
	  HANDOFF_SDC_PATHS="constraints eco/2_constraints.patch grade_1200/2_constraints.patch"

grade-handoff-update:
	$(MAKE) --no-print-directory handoff-update HANDOFF_DIR=build/handoff_2_2 HANDOFF_VIEWS=$(GRADE_VIEWS)
	python3 scripts/pin_order.py write build/handoff_2_2/pbuf.def $(GRADE_VIEWS)/pins
	diff -r views_1_2/pins $(GRADE_VIEWS)/pins && echo "grade-handoff-update: pin orders equal release 1.2's"

grade-handoff-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=build/handoff_2_2 HANDOFF_MANIFEST=$(GRADE_VIEWS)/MANIFEST.sha256

# Pictures of the routed grade: the die, and one channel's port group with its
# ready fan-out to the select cells, delay cells and clock leaves marked
# (pbuf_2_2_routed.png, pbuf_2_2_port_group.png)
GRADE_PICTURE_DEF ?= build/grade_1200/flow/results/asap7/pbuf/base/8_eco.def
GRADE_PICTURE_DIR ?= build/grade_1200/pictures
GRADE_PICTURE_CHANNEL ?= 3

.PHONY: grade-picture

grade-picture:
	@test -f $(GRADE_PICTURE_DEF) || { echo "grade-picture: no routed grade at $(GRADE_PICTURE_DEF)"; exit 1; }
	QT_QPA_PLATFORM=offscreen openroad -threads 4 -python -exit flow/grade/picture.py \
	  $(GRADE_PICTURE_DEF) $(GRADE_PICTURE_DIR) --channel $(GRADE_PICTURE_CHANNEL)

# The gap between the flow's hold slacks and a sign-off run's, end by end
GRADE_GAP_SIGNOFF ?= build/signoff/pbuf_1200

.PHONY: grade-hold-gap

grade-hold-gap: grade-hold-flow
	set -o pipefail; python3 scripts/hold_gap.py $(GRADE_GAP_OUT) $(GRADE_GAP_SIGNOFF) | tee $(GRADE_DIR)/hold_gap.txt

# Power of a sign-off run by group and by unit, which must add up to the
# run's own power figure
GRADE_POWER_SIGNOFF ?= build/signoff/pbuf_1200
GRADE_POWER_OUT ?= $(GRADE_DIR)/power_groups.txt

.PHONY: grade-power-groups

grade-power-groups:
	@mkdir -p $(dir $(GRADE_POWER_OUT))
	set -o pipefail; python3 scripts/power_groups.py $(GRADE_POWER_SIGNOFF) --config signoff/pbuf_1200.toml | tee $(GRADE_POWER_OUT)

# Hold buffers of the routed grade against the grade's budget: 4,100 at
# most, with scan shift not the largest class
GRADE_BUDGET_DB ?= 8_eco.odb

.PHONY: grade-hold-budget

grade-hold-budget:
	$(MAKE) --no-print-directory grade-hold-classes GRADE_HOLD_DB=$(GRADE_BUDGET_DB)
	python3 scripts/hold_budget.py $(GRADE_DIR)/hold_classes_$(basename $(GRADE_BUDGET_DB)).txt

# Hold slack of every end in both modes at every corner of a sign-off run,
# against the grade's margin of 5 ps
GRADE_MARGIN_SIGNOFF ?= build/signoff/pbuf_1200

.PHONY: grade-hold-margin

grade-hold-margin:
	python3 scripts/hold_margin.py $(GRADE_MARGIN_SIGNOFF) --min-ps 5

# Tests of the power split and of the hold budget and margin checks, with
# their failing cases
.PHONY: grade-checks-unit

grade-checks-unit:
	@echo "grade-checks-unit: power groups, hold budget and hold margin"
	$(PYTEST) -q tests/test_power_groups.py tests/test_hold_budget.py tests/test_hold_margin.py
