# The 1.2 GHz grade: laypnr sessions on the grade's layout, with the
# settings of its copy

# Timing of the grade's placement at SS against its budgets: path groups, the
# ready paths in legs, the worst register-to-register paths, fill outputs,
# synchronizer first stages and the threshold flavours
GRADE_FLOW_RUN = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(GRADE_SRC)/flow/config.mk) \
  WORK_HOME=$(GRADE_LAYOUT_WORK) OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(GRADE_SYNTH_DIR)/pbuf.v \
  -o $(GRADE_LAYOUT_WORK)/results/asap7/pbuf/base/1_2_yosys.v -o $(GRADE_LAYOUT_WORK)/results/asap7/pbuf/base/1_2_yosys.sdc run
GRADE_REPORT_DB ?= 3_place.odb
GRADE_REPORT_DIR ?= $(GRADE_DIR)/place_report
GRADE_REPORT_PROPAGATED ?= 0

.PHONY: grade-place-report

grade-place-report: grade-source
	$(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/place_report.tcl) RUN_LOG_NAME_STEM=report_$(basename $(GRADE_REPORT_DB)) \
	  REPORT_DB=$(GRADE_REPORT_DB) REPORT_SDC=$(abspath $(GRADE_SRC)/constraints/func.sdc) REPORT_OUT=$(abspath $(GRADE_REPORT_DIR)) \
	  REPORT_PROPAGATED=$(GRADE_REPORT_PROPAGATED) > /dev/null
	set -o pipefail; python3 scripts/place_report.py $(GRADE_REPORT_DIR) --sdc $(GRADE_SRC)/constraints/func.sdc | tee $(GRADE_REPORT_DIR).txt
