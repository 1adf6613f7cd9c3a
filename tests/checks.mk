# Scan flush and reset checks

SIM_CHECKS_DIR ?= build/sim_checks
NETLIST ?= build/flow/pbuf_placed.v
CHECK_CELLS_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS = $(sort $(wildcard $(CHECK_CELLS_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CHECK_CELLS_DIR)/empty.v
CHECK_MACROS = $(sort $(wildcard macros/*.sv))
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_BROKEN_CHAIN ?= 9

.PHONY: scan-flush scan-flush-bad reset-check reset-check-bad

# Stop when the simulator commands are missing, so that no check passes unrun
check_simulator = $(if $(value sim_check_netlist),,$(error The simulator commands of tools/sim_checks.mk are not included))

# Run the scan flush bench on a netlist. Arguments: netlist, run folder.
define scan_flush_steps
	$(check_simulator)
	@mkdir -p $(2)
	@echo "scan-flush: $(1), results in $(2)"
	@test -n "$(wildcard $(CHECK_CELLS_DIR)/asap7sc7p5t_SEQ_RVT_*.v)" || { echo "scan-flush: no cell models in $(CHECK_CELLS_DIR)"; exit 1; }
	@python3 tests/scan_flush/cell_aliases.py --netlist $(1) --output $(2)/cell_aliases.v $(CHECK_CELLS)
	@python3 tests/scan_flush/trace_chains.py $(1) --include $(2)/chains.svh > $(2)/trace.log; \
	  status=$$?; grep -E "scan flops in|broken|on none|synchronizer first" $(2)/trace.log; exit $$status
	@printf '%s\n' $(1) $(CHECK_CELLS) $(2)/cell_aliases.v $(CHECK_MACROS) tests/scan_flush/scan_flush_tb.sv > $(2)/files.f
	@echo "scan-flush: simulating, log in $(2)/sim.log"
	@start=$$(date +%s); \
	  $(call sim_check_netlist,$(2)/files.f,scan_flush_tb,$(2),$(2)/sim.log); \
	  echo $$? > $(2)/sim.exit; \
	  echo "scan-flush: simulation took $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/sim.exit)"; \
	  grep -E "^scan_flush: chain|^SCAN FLUSH" $(2)/sim.log || tail -n 5 $(2)/sim.log
endef

# Run the reset bench on an RTL folder. Arguments: RTL folder, run folder.
define reset_check_steps
	$(check_simulator)
	@mkdir -p $(2)
	@echo "reset-check: RTL in $(1), results in $(2)"
	@printf '%s\n' $(patsubst rtl/%,$(1)/%,$(CHECK_RTL)) $(CHECK_MACROS) \
	  $(wildcard $(CHECK_CELLS_DIR)/asap7sc7p5t_SEQ_RVT_*.v) tests/reset_check/reset_check_tb.sv > $(2)/files.f
	@start=$$(date +%s); \
	  $(call sim_check_rtl,$(2)/files.f,reset_check_tb,$(2)/sim.log); \
	  echo $$? > $(2)/sim.exit; \
	  echo "reset-check: simulation took $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/sim.exit)"; \
	  grep -E "^reset_check: |^RESET CHECK" $(2)/sim.log || tail -n 5 $(2)/sim.log
endef

scan-flush: $(NETLIST)
	$(call scan_flush_steps,$(NETLIST),$(SIM_CHECKS_DIR)/scan_flush)
	@test "$$(cat $(SIM_CHECKS_DIR)/scan_flush/sim.exit)" = 0 && grep -qx "SCAN FLUSH PASS" $(SIM_CHECKS_DIR)/scan_flush/sim.log \
	  && echo "scan-flush: passed" || { echo "scan-flush: FAILED"; exit 1; }

# The check must fail on a copy with one chain cut at a flop's scan input, and
# on one where a flop's scan enable is tied low, which the trace cannot see
scan-flush-bad: $(NETLIST)
	@mkdir -p $(SIM_CHECKS_DIR)/scan_flush_cut $(SIM_CHECKS_DIR)/scan_flush_enable
	@python3 tests/scan_flush/break_chain.py --chain $(CHECK_BROKEN_CHAIN) --pin SI $(NETLIST) $(SIM_CHECKS_DIR)/scan_flush_cut/pbuf_broken.v
	$(call scan_flush_steps,$(SIM_CHECKS_DIR)/scan_flush_cut/pbuf_broken.v,$(SIM_CHECKS_DIR)/scan_flush_cut)
	@python3 tests/scan_flush/break_chain.py --chain $(CHECK_BROKEN_CHAIN) --pin SE $(NETLIST) $(SIM_CHECKS_DIR)/scan_flush_enable/pbuf_broken.v
	$(call scan_flush_steps,$(SIM_CHECKS_DIR)/scan_flush_enable/pbuf_broken.v,$(SIM_CHECKS_DIR)/scan_flush_enable)
	@for run in scan_flush_cut scan_flush_enable; do \
	  log=$(SIM_CHECKS_DIR)/$$run/sim.log; \
	  if [ "$$(cat $(SIM_CHECKS_DIR)/$$run/sim.exit)" != 0 ] && grep -qx "SCAN FLUSH FAIL" $$log \
	    && grep -q "chain $(CHECK_BROKEN_CHAIN) (.*) FAILED" $$log \
	    && [ "$$(grep -c "FAILED" $$log)" = 1 ]; then \
	    echo "scan-flush-bad: $$run failed at chain $(CHECK_BROKEN_CHAIN) alone, as it must"; \
	  else \
	    echo "scan-flush-bad: $$run did not fail at chain $(CHECK_BROKEN_CHAIN) alone"; exit 1; \
	  fi; \
	done

reset-check: $(CHECK_RTL) tests/reset_check/reset_check_tb.sv
	$(call reset_check_steps,rtl,$(SIM_CHECKS_DIR)/reset_check)
	@test "$$(cat $(SIM_CHECKS_DIR)/reset_check/sim.exit)" = 0 && grep -qx "RESET CHECK PASS" $(SIM_CHECKS_DIR)/reset_check/sim.log \
	  && echo "reset-check: passed" || { echo "reset-check: FAILED"; exit 1; }

# The check must fail on a copy of the RTL whose slice occupancy counters have no reset
reset-check-bad: $(CHECK_RTL) tests/reset_check/reset_check_tb.sv tests/cases/reset_check_occupancy_no_reset.patch
	@rm -rf $(SIM_CHECKS_DIR)/reset_check_bad/rtl
	@mkdir -p $(SIM_CHECKS_DIR)/reset_check_bad
	@cp -r rtl $(SIM_CHECKS_DIR)/reset_check_bad/rtl
	@patch --quiet -p1 -d $(SIM_CHECKS_DIR)/reset_check_bad < tests/cases/reset_check_occupancy_no_reset.patch
	$(call reset_check_steps,$(SIM_CHECKS_DIR)/reset_check_bad/rtl,$(SIM_CHECKS_DIR)/reset_check_bad)
	@log=$(SIM_CHECKS_DIR)/reset_check_bad/sim.log; \
	if [ "$$(cat $(SIM_CHECKS_DIR)/reset_check_bad/sim.exit)" != 0 ] && grep -qx "RESET CHECK FAIL" $$log \
	  && [ "$$(grep -c "^reset_check: fill[0-3] FAILED" $$log)" = 4 ]; then \
	  echo "reset-check-bad: failed on every fill output, as it must"; \
	else \
	  echo "reset-check-bad: did not fail on the fill outputs"; exit 1; \
	fi
