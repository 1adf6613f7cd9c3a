# The 1.2 GHz grade: laypnr sessions on the grade's layout, with the
# settings of its copy, and the failing case of its eqcheck run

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

# The ready paths of every port register, longest at SS and shortest at both
# corners, with each register's clock lateness over the mean arrival. With
# GRADE_WINDOW_SIGNOFF naming a sign-off folder, each corner is timed in a
# session of its own on that sign-off's layout, libraries and parasitics, and
# compared with its slack. Those sessions run in OpenROAD: laypnr 0.25.0 on
# 7_eco.odb with the same parasitics drove the input ports faster and gave
# the hold of u_slice[0].u_unit.cell_out 1.9 ps under the sign-off's.
GRADE_WINDOW_DB ?= 6_final.odb
GRADE_WINDOW_SPEF ?= $(GRADE_LAYOUT_WORK)/results/asap7/pbuf/base/6_final.spef
GRADE_WINDOW_DIR ?= $(GRADE_DIR)/port_window
GRADE_WINDOW_SIGNOFF ?=
GRADE_WINDOW_LIBERTY ?= $(GRADE_WINDOW_SIGNOFF)/liberty
GRADE_WINDOW_RUN = $(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/port_window.tcl) \
  REPORT_SDC=$(abspath $(GRADE_SRC)/constraints/func.sdc) REPORT_OUT=$(abspath $(GRADE_WINDOW_DIR))
GRADE_WINDOW_STEM = window_$(notdir $(basename $(GRADE_WINDOW_DB)))
GRADE_WINDOW_CORNER = $(GRADE_WINDOW_RUN) OPENROAD_EXE=$(shell command -v openroad) \
  REPORT_DB=$(abspath $(GRADE_WINDOW_SIGNOFF)/layout/final.odb) REPORT_LIBRARY_ROOT=$(abspath $(GRADE_WINDOW_LIBERTY))

.PHONY: grade-port-window

grade-port-window: grade-source
	rm -rf $(GRADE_WINDOW_DIR)
ifeq ($(GRADE_WINDOW_SIGNOFF),)
	$(GRADE_WINDOW_RUN) RUN_LOG_NAME_STEM=$(GRADE_WINDOW_STEM) REPORT_DB=$(GRADE_WINDOW_DB) REPORT_SPEF=$(GRADE_WINDOW_SPEF) > /dev/null
	set -o pipefail; python3 scripts/port_window.py $(GRADE_WINDOW_DIR) | tee $(GRADE_WINDOW_DIR).txt
else
	$(GRADE_WINDOW_CORNER) RUN_LOG_NAME_STEM=$(notdir $(GRADE_WINDOW_DIR))_SS REPORT_CORNER=slow \
	  REPORT_SPEF=$(abspath $(GRADE_WINDOW_SIGNOFF)/parasitics/SS.spef) > /dev/null
	$(GRADE_WINDOW_CORNER) RUN_LOG_NAME_STEM=$(notdir $(GRADE_WINDOW_DIR))_FF REPORT_CORNER=fast \
	  REPORT_SPEF=$(abspath $(GRADE_WINDOW_SIGNOFF)/parasitics/FF.spef) > /dev/null
	set -o pipefail; python3 scripts/port_window.py $(GRADE_WINDOW_DIR) --signoff $(GRADE_WINDOW_SIGNOFF)/timing/func \
	  --command "make grade-port-window GRADE_WINDOW_SIGNOFF=$(GRADE_WINDOW_SIGNOFF)$(if $(filter-out $(GRADE_WINDOW_SIGNOFF)/liberty,$(GRADE_WINDOW_LIBERTY)), GRADE_WINDOW_LIBERTY=$(GRADE_WINDOW_LIBERTY))" \
	  | tee $(GRADE_WINDOW_DIR).txt
endif

# The port window must fail on a report with one path cut short
GRADE_WINDOW_BAD_DIR = $(GRADE_DIR)/port_window_bad

.PHONY: grade-port-window-bad

grade-port-window-bad:
	@test -f $(GRADE_WINDOW_DIR)/max_1.txt || { echo "grade-port-window-bad: FAILED, no report in $(GRADE_WINDOW_DIR), run make grade-port-window first"; exit 1; }
	@rm -rf $(GRADE_WINDOW_BAD_DIR); cp -r $(GRADE_WINDOW_DIR) $(GRADE_WINDOW_BAD_DIR)
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); head, first, rest = text.partition("data arrival time"); \
	  sys.exit("grade-port-window-bad: no path to cut") if not first else None; \
	  open(sys.argv[1], "w").write(head + first + "\n\n" + rest[rest.find("Startpoint: "):])' $(GRADE_WINDOW_BAD_DIR)/max_1.txt
	@echo "grade-port-window-bad: the first path of $(GRADE_WINDOW_BAD_DIR)/max_1.txt cut after its data arrival"
	@if python3 scripts/port_window.py $(GRADE_WINDOW_BAD_DIR) > $(GRADE_WINDOW_BAD_DIR).log 2>&1; then \
	  echo "grade-port-window-bad: the report passed with a path cut short"; exit 1; \
	else grep "FAILED" $(GRADE_WINDOW_BAD_DIR).log | sed 's/^/grade-port-window-bad: failed as it should: /'; fi

# Hold buffers of a grade database by class: scan shift, ports, crossings
# and functional paths
GRADE_HOLD_DB ?= 6_final.odb

.PHONY: grade-hold-classes

grade-hold-classes: grade-source
	set -o pipefail; $(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/hold_classes.tcl) RUN_LOG_NAME_STEM=hold_$(notdir $(basename $(GRADE_HOLD_DB))) \
	  REPORT_DB=$(GRADE_HOLD_DB) REPORT_SDC=$(abspath $(GRADE_SRC)/constraints/func.sdc) | grep -E "^Hold (buffers|class|target)" \
	  | tee $(GRADE_DIR)/hold_classes_$(notdir $(basename $(GRADE_HOLD_DB))).txt

# Scan chain hops of a stage database: within one clock leaf or across
# leaves, with the hold buffers on each kind
.PHONY: grade-scan-hops

grade-scan-hops: grade-source
	set -o pipefail; $(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/scan_hops.tcl) RUN_LOG_NAME_STEM=hops_$(notdir $(basename $(GRADE_HOLD_DB))) \
	  REPORT_DB=$(GRADE_HOLD_DB) | grep -E "^Scan hops" \
	  | tee $(GRADE_DIR)/scan_hops_$(notdir $(basename $(GRADE_HOLD_DB))).txt

# Scan chain table of a routed database, read from each scan input through
# the flops' scan inputs and outputs: ports, domain, flops, clock leaves and
# the hops within one leaf. A chain that misses its scan output or visits a
# flop twice stops the table.
GRADE_CHAIN_DB ?= 8_eco.odb
GRADE_CHAIN_TABLE = $(GRADE_DIR)/chain_table_$(notdir $(basename $(GRADE_CHAIN_DB))).txt

.PHONY: grade-chain-table

grade-chain-table: grade-source
	@test -f $(GRADE_RESULTS)/$(GRADE_CHAIN_DB) || { echo "grade-chain-table: no $(GRADE_CHAIN_DB) in $(GRADE_RESULTS)"; exit 1; }
	rm -f $(GRADE_CHAIN_TABLE)
	set -o pipefail; $(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/chain_table.tcl) RUN_LOG_NAME_STEM=chains_$(notdir $(basename $(GRADE_CHAIN_DB))) \
	  REPORT_DB=$(GRADE_CHAIN_DB) REPORT_OUT=$(abspath $(GRADE_CHAIN_TABLE)) | grep -E "^Scan chains|ERROR"
	cat $(GRADE_CHAIN_TABLE)

# The chain table must fail on a chain cut short and on a chain that forks,
# each written as a damaged copy of the routed database
.PHONY: grade-chain-table-bad

grade-chain-table-bad: grade-source
	@test -f $(GRADE_RESULTS)/$(GRADE_CHAIN_DB) || { echo "grade-chain-table-bad: no $(GRADE_CHAIN_DB) in $(GRADE_RESULTS)"; exit 1; }
	@set -e; for damage in cut:FLW-0793 fork:FLW-0794; do \
	  kind=$${damage%%:*}; code=$${damage#*:}; \
	  rm -f $(GRADE_RESULTS)/chain_$$kind.odb; \
	  $(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/chain_damage.tcl) RUN_LOG_NAME_STEM=chain_damage_$$kind \
	    REPORT_DB=$(GRADE_CHAIN_DB) CHAIN_DAMAGE=$$kind > /dev/null; \
	  if $(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/chain_table.tcl) RUN_LOG_NAME_STEM=chains_bad_$$kind \
	      REPORT_DB=chain_$$kind.odb REPORT_OUT=$(abspath $(GRADE_DIR))/chain_table_bad_$$kind.txt > /dev/null 2>&1; then \
	    echo "grade-chain-table-bad: the chain table passed the $$kind copy"; exit 1; \
	  fi; \
	  log=$(GRADE_LAYOUT_WORK)/logs/asap7/pbuf/base/chains_bad_$$kind.log; \
	  grep -q "$$code" $$log || { echo "grade-chain-table-bad: the $$kind copy failed without $$code"; tail -5 $$log; exit 1; }; \
	  echo "grade-chain-table-bad: $$kind copy failed as it should: $$(grep -m1 "$$code" $$log)"; \
	  rm -f $(GRADE_RESULTS)/chain_$$kind.odb; \
	done

# Hold slack near the limit as the flow extracts it, for the gap to the
# sign-off's extraction
GRADE_GAP_DB ?= 7_eco.odb
GRADE_GAP_SPEF ?= $(GRADE_LAYOUT_WORK)/results/asap7/pbuf/base/7_eco.spef
GRADE_GAP_OUT ?= $(GRADE_DIR)/hold_flow.txt

.PHONY: grade-hold-flow

grade-hold-flow: grade-source
	$(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/hold_gap.tcl) RUN_LOG_NAME_STEM=gap_$(notdir $(basename $(GRADE_GAP_DB))) \
	  REPORT_DB=$(GRADE_GAP_DB) REPORT_SDC=$(abspath $(GRADE_SRC)/constraints/func.sdc) \
	  REPORT_SPEF=$(GRADE_GAP_SPEF) REPORT_OUT=$(abspath $(GRADE_GAP_OUT)) > /dev/null
	wc -l < $(GRADE_GAP_OUT)

# The equivalence check of the placed grade must fail on its netlist with the
# interrupt's output buffer made an inverter, and name irq
GRADE_EQUIV_BAD_DIR = $(GRADE_DIR)/equiv_bad

.PHONY: grade-equiv-placed-bad

grade-equiv-placed-bad: grade-placed-netlist
	@mkdir -p $(GRADE_EQUIV_BAD_DIR)
	@python3 -c 'import re, sys; text, count = re.subn(r"\bBUFx2(_ASAP7_75t_\w+ \w+ \(\.A\(\w+\),\s+\.Y\(irq\)\);)", r"INVx2\1", open(sys.argv[1]).read()); \
	  sys.exit("grade-equiv-placed-bad: no buffer drives irq") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(GRADE_PLACED_NETLIST) $(GRADE_EQUIV_BAD_DIR)/pbuf_irq_inverted.v
	@echo "grade-equiv-placed-bad: irq inverted in $(GRADE_EQUIV_BAD_DIR)/pbuf_irq_inverted.v, log in $(GRADE_EQUIV_BAD_DIR)/equiv.log"
	@if $(GRADE_LAYOUT) equiv EQUIV_NETLIST=$(abspath $(GRADE_EQUIV_BAD_DIR)/pbuf_irq_inverted.v) EQUIV_SCAN=1 \
	  EQUIV_DIR=$(abspath $(GRADE_EQUIV_BAD_DIR)/run) > $(GRADE_EQUIV_BAD_DIR)/equiv.log 2>&1; then \
	  echo "grade-equiv-placed-bad: eqcheck passed the netlist with irq inverted"; exit 1; \
	elif grep -q "Found difference for PO: irq " $(GRADE_EQUIV_BAD_DIR)/run/eqcheck.log \
	  && grep -q "Verdict: NOT-EQUIVALENT" $(GRADE_EQUIV_BAD_DIR)/run/eqcheck.log; then \
	  echo "grade-equiv-placed-bad: eqcheck found the difference at irq, as it must"; \
	else \
	  tail -5 $(GRADE_EQUIV_BAD_DIR)/equiv.log; echo "grade-equiv-placed-bad: the run failed without finding irq"; exit 1; \
	fi

# The grade's ECO on the routed database, in place of the released one:
# slew of the test controls, output port buffers and delay cells on the
# short ready paths, written as 7_eco with its GDS
GRADE_RESULTS = $(GRADE_LAYOUT_WORK)/results/asap7/pbuf/base

.PHONY: grade-eco

grade-eco: grade-source
	@test -f $(GRADE_RESULTS)/6_final.odb || { echo "grade-eco: no 6_final.odb, run make grade-final first"; exit 1; }
	$(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  PBUF_ECO_INPUT=6_final PBUF_ECO_OUTPUT=7_eco \
	  PBUF_PORT_BUFFER_TCL=$(abspath $(GRADE_SRC)/flow/port_buffer.tcl) PBUF_ROUTE_TCL=$(abspath $(GRADE_SRC)/flow/route.tcl) > /dev/null \
	  || { tail -20 $(GRADE_LAYOUT_WORK)/logs/asap7/pbuf/base/7_eco.log; exit 1; }
	grep -E "^(Window )?ECO|^worst slack|^tns" $(GRADE_LAYOUT_WORK)/logs/asap7/pbuf/base/7_eco.log
	cp $(GRADE_RESULTS)/6_final.sdc $(GRADE_RESULTS)/7_eco.sdc
	$(GRADE_LAYOUT) flow-merge MERGE_DEF=7_eco.def MERGE_GDS=7_eco.gds

# The grade's second ECO round: the sign-off extracts and times the first
# round's layout, and the same script mends every end under its hold target
# on those wires and against those slacks, written as 8_eco with its GDS.
# The timing may fail here; the extraction may not.
GRADE_ECO_PARASITICS = $(GRADE_DIR)/eco_parasitics

.PHONY: grade-eco-signoff

grade-eco-signoff: grade-source
	@test -f $(GRADE_RESULTS)/7_eco.odb || { echo "grade-eco-signoff: no 7_eco.odb, run make grade-eco first"; exit 1; }
	-$(SIGNOFF) run $(GRADE_CONFIG) $(GRADE_SIGNOFF_VARS) -D stage=7_eco --only parasitics,slack -j 8 \
	  --out $(GRADE_ECO_PARASITICS) > $(GRADE_ECO_PARASITICS).log 2>&1
	@grep -E "^(PASS|FAIL)  (parasitics|slack)" $(GRADE_ECO_PARASITICS).log
	@grep -q "^PASS  parasitics" $(GRADE_ECO_PARASITICS).log || { echo "grade-eco-signoff: the sign-off's extraction of 7_eco failed"; exit 1; }
	@grep -qE "^(PASS|FAIL)  slack" $(GRADE_ECO_PARASITICS).log || { echo "grade-eco-signoff: the sign-off did not time 7_eco"; exit 1; }
	$(GRADE_FLOW_RUN) RUN_SCRIPT=$(abspath flow/grade/eco.tcl) RUN_LOG_NAME_STEM=8_eco \
	  PBUF_ECO_INPUT=7_eco PBUF_ECO_OUTPUT=8_eco \
	  PBUF_ECO_SPEF_SLOW=$(abspath $(GRADE_ECO_PARASITICS))/parasitics/SS.spef \
	  PBUF_ECO_SPEF_FAST=$(abspath $(GRADE_ECO_PARASITICS))/parasitics/FF.spef \
	  PBUF_ECO_SIGNOFF_TIMING=$(abspath $(GRADE_ECO_PARASITICS))/timing/func \
	  PBUF_PORT_BUFFER_TCL=$(abspath $(GRADE_SRC)/flow/port_buffer.tcl) PBUF_ROUTE_TCL=$(abspath $(GRADE_SRC)/flow/route.tcl) > /dev/null \
	  || { tail -20 $(GRADE_LAYOUT_WORK)/logs/asap7/pbuf/base/8_eco.log; exit 1; }
	grep -E "^(Window )?ECO|^worst slack|^tns" $(GRADE_LAYOUT_WORK)/logs/asap7/pbuf/base/8_eco.log
	cp $(GRADE_RESULTS)/6_final.sdc $(GRADE_RESULTS)/8_eco.sdc
	$(GRADE_LAYOUT) flow-merge MERGE_DEF=8_eco.def MERGE_GDS=8_eco.gds
