# Own timing and cell-mix checks

ifndef LAYOUT_MAKE
include tools/layout.mk
endif

# The routed database with its extracted wires by default. Give CHECKS_SPEF
# empty to estimate the wires from the placement instead.
CHECKS_DIR ?= build/own_checks
CHECKS_DB ?= $(LAYOUT_RESULTS)/6_final.odb
CHECKS_SPEF ?= $(if $(filter $(LAYOUT_RESULTS)/6_final.odb,$(CHECKS_DB)),$(LAYOUT_RESULTS)/6_final.spef)
CHECKS_SDC ?= constraints/func.sdc
CHECKS_LANES ?= 8
CHECKS_THREADS ?= 2

.PHONY: own-checks

# Logs, reports and objects of the run stay in CHECKS_DIR, so the flow's own
# folders are only read
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@echo "own-checks: $(CHECKS_DB)$(if $(CHECKS_SPEF), with $(CHECKS_SPEF)), log in $(CHECKS_DIR)/own_checks.log"
	@test -f $(CHECKS_DB) || { echo "FAIL setup database: $(CHECKS_DB) is missing"; exit 1; }
	@test -z "$(CHECKS_SPEF)" || test -f $(CHECKS_SPEF) || { echo "FAIL setup parasitics: $(CHECKS_SPEF) is missing"; exit 1; }
	@$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/timing_targets.tcl) \
	  CHECKS_DB=$(abspath $(CHECKS_DB)) \
	  CHECKS_SPEF=$(if $(CHECKS_SPEF),$(abspath $(CHECKS_SPEF))) \
	  CHECKS_SDC=$(abspath $(CHECKS_SDC)) \
	  CHECKS_LANES=$(CHECKS_LANES) \
	  CHECKS_REPORT_DIR=$(abspath $(CHECKS_DIR)) \
	  RESULTS_DIR=$(abspath $(CHECKS_DIR)) \
	  LOG_DIR=$(abspath $(CHECKS_DIR)) \
	  REPORTS_DIR=$(abspath $(CHECKS_DIR)) \
	  OBJECTS_DIR=$(abspath $(CHECKS_DIR))/objects \
	  NUM_CORES=$(CHECKS_THREADS) \
	  RUN_LOG_NAME_STEM=own_checks > /dev/null; \
	status=$$?; grep -v -E "^(read_liberty |read /|\[WARNING STA-11(22|40)\]|\[INFO )" $(CHECKS_DIR)/own_checks.log; exit $$status
