# Channel port at a core reset

PORT_RESET_DIR = $(SIM_CHECKS_DIR)/port_reset
PORT_RESET_SOURCE ?= rtl
PORT_RESET_RTL := reset_sync.sv clock_gate.sv slice_ram.sv slice.sv
PORT_RESET_BENCH := tests/port_reset/port_reset_tb.sv

.PHONY: port-reset port-reset-bad

# Run the port reset bench on the slice of an RTL folder. Arguments: RTL
# folder, run folder.
define port_reset_steps
	$(check_simulator)
	@mkdir -p $(2)
	@echo "port-reset: slice of $(1), results in $(2)"
	@test -n "$(wildcard $(CHECK_CELLS_DIR)/asap7sc7p5t_SEQ_RVT_*.v)" || { echo "port-reset: no cell models in $(CHECK_CELLS_DIR)"; exit 1; }
	@printf '%s\n' $(addprefix $(1)/,$(PORT_RESET_RTL)) macros/fakeram7_256x256.sv \
	  $(wildcard $(CHECK_CELLS_DIR)/asap7sc7p5t_SEQ_RVT_*.v) $(PORT_RESET_BENCH) > $(2)/files.f
	@start=$$(date +%s); \
	  $(call sim_check_rtl,$(2)/files.f,port_reset_tb,tests,$(2)/sim.log); \
	  echo $$? > $(2)/sim.exit; \
	  echo "port-reset: simulation took $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/sim.exit)"; \
	  grep -E "^port_reset: |^PORT RESET" $(2)/sim.log || tail -n 5 $(2)/sim.log
endef

# PORT_RESET_SOURCE names another RTL folder, such as a patched copy
PORT_RESET_RUN = $(PORT_RESET_DIR)/$(subst /,_,$(PORT_RESET_SOURCE))

port-reset: $(addprefix $(PORT_RESET_SOURCE)/,$(PORT_RESET_RTL)) $(PORT_RESET_BENCH)
	$(call port_reset_steps,$(PORT_RESET_SOURCE),$(PORT_RESET_RUN))
	@test "$$(cat $(PORT_RESET_RUN)/sim.exit)" = 0 && grep -qx "PORT RESET PASS" $(PORT_RESET_RUN)/sim.log \
	  && ! grep -q "FAILED" $(PORT_RESET_RUN)/sim.log \
	  && echo "port-reset: passed" || { echo "port-reset: FAILED"; exit 1; }

# The bench must fail on a copy whose port tag sits behind a clock gate that
# opens only on ready or an empty port. Its reset then misses the reset edge
# of a held second half, and only that edge.
port-reset-bad: $(addprefix rtl/,$(PORT_RESET_RTL)) $(PORT_RESET_BENCH) tests/cases/port_tag_gated.patch
	@rm -rf $(PORT_RESET_DIR)/tag_gated/rtl
	@mkdir -p $(PORT_RESET_DIR)/tag_gated
	@cp -r rtl $(PORT_RESET_DIR)/tag_gated/rtl
	@patch --quiet -p1 -d $(PORT_RESET_DIR)/tag_gated < tests/cases/port_tag_gated.patch
	$(call port_reset_steps,$(PORT_RESET_DIR)/tag_gated/rtl,$(PORT_RESET_DIR)/tag_gated)
	@log=$(PORT_RESET_DIR)/tag_gated/sim.log; \
	if [ "$$(cat $(PORT_RESET_DIR)/tag_gated/sim.exit)" != 0 ] && grep -qx "PORT RESET FAIL" $$log \
	  && [ "$$(grep -c "^port_reset: chS_tag FAILED at .* after the reset edge of a held beat with tag 1" $$log)" = 1 ] \
	  && [ "$$(grep -c "FAILED" $$log)" = 1 ]; then \
	  echo "port-reset-bad: the gated tag failed at the reset edge of a held second half alone, as it must"; \
	else \
	  echo "port-reset-bad: the gated tag did not fail at the reset edge of a held second half alone"; exit 1; \
	fi
