# Release 1.2: the metal-only ECO on the routed 1.1 design with laypnr, and
# synthesis of the 1.2 sources with gatesyn for its equivalence check

ECO12_SYNTH_DIR := $(ECO12_DIR)/synth
ECO12_LAYOUT := $(abspath $(ECO12_DIR)/layout)
ECO12_START := $(abspath $(ECO_DIR)/layout/pbuf.odb)
ECO12_RUN = $(LAYOUT_MAKE) run PBUF_ECO_OUT=$(ECO12_LAYOUT)
PBUF_EVENT_REGISTER ?= u_regs.lock_loss_event
PBUF_ENABLE_REGISTER ?= u_regs.control_rx_enable

.PHONY: eco12-synth eco12-edit eco12-route eco12-finish eco12-timing eco12-gap eco12-compare eco12-layout

# The whole 1.2 design, synthesized in its copy as 1.0 is, for the
# equivalence check of the ECO
eco12-synth: eco12-source
	@$(MAKE) --no-print-directory -C $(ECO12_SRC) SYNTH_DIR=$(abspath $(ECO12_SYNTH_DIR)) synth

# The whole stage: rewiring, routing of the changed nets, database, timing
# against the stage's targets and the GDS, written without time stamps so
# that a second run gives the same checksums
eco12-layout: eco12-source
	$(MAKE) --no-print-directory eco12-edit
	$(MAKE) --no-print-directory eco12-route
	$(MAKE) --no-print-directory eco12-finish
	$(MAKE) --no-print-directory -j 3 eco12-timing
	$(call gds_merge,$(ECO12_LAYOUT)/pbuf.def,$(ECO12_LAYOUT)/merged.gds,$(ECO12_LAYOUT)/merge.log)
	python3 scripts/gds_copy.py $(ECO12_LAYOUT)/merged.gds $(ECO12_LAYOUT)/pbuf.gds
	set -o pipefail; cd $(ECO12_LAYOUT) && sha256sum pbuf.odb pbuf.def pbuf.gds pbuf.v pbuf.spef changes.txt | tee checksums.txt

# Rewire the spares on the 1.1 database and write the edited DEF
eco12-edit:
	@test -f $(ECO12_START) || { echo "No routed 1.1 design: run make eco-layout first"; exit 1; }
	@rm -rf $(ECO12_LAYOUT)
	@mkdir -p $(ECO12_LAYOUT)
	$(ECO12_RUN) RUN_SCRIPT=$(abspath flow/eco_1_2/edit.tcl) RUN_LOG_NAME_STEM=9_1_lock_edit \
	  PBUF_ECO_START=$(ECO12_START) PBUF_EVENT_REGISTER='$(PBUF_EVENT_REGISTER)' PBUF_ENABLE_REGISTER='$(PBUF_ENABLE_REGISTER)'

# Route the changed nets in a scratch session and splice them into the DEF
eco12-route:
	$(ECO12_RUN) RUN_SCRIPT=$(abspath flow/eco_1_2/route.tcl) RUN_LOG_NAME_STEM=9_2_lock_route \
	  PBUF_ECO_MIN_LAYER=$(PBUF_ECO_MIN_LAYER) PBUF_ECO_MAX_LAYER=$(PBUF_ECO_MAX_LAYER)
	python3 scripts/splice_nets.py $(ECO12_LAYOUT)/edit.def $(ECO12_LAYOUT)/route.def $(ECO12_LAYOUT)/nets.txt $(ECO12_LAYOUT)/spliced.def

# Database, netlist and parasitics of the spliced layout
eco12-finish:
	$(ECO12_RUN) RUN_SCRIPT=$(abspath flow/eco_1_2/finish.tcl) RUN_LOG_NAME_STEM=9_3_lock_finish
	cmp $(ECO12_LAYOUT)/spliced.def $(ECO12_LAYOUT)/pbuf.def

# Time one mode at one corner of a layout in a session of its own.
# Arguments: mode_corner, folder of pbuf.odb and pbuf.spef, log, used inverter
# and NOR2 (none for the 1.1 layout), and another extraction to read in place
# of pbuf.spef (or none).
eco12_timing = $(LAYOUT_MAKE) run PBUF_ECO_OUT=$(2) RUN_SCRIPT=$(abspath flow/eco_1_2/timing.tcl) RUN_LOG_NAME_STEM=9_4_lock_timing_$(1) \
  PBUF_TIMING_MODE=$(word 1,$(subst _, ,$(1))) PBUF_TIMING_CORNER=$(word 2,$(subst _, ,$(1))) \
  PBUF_TIMING_SDC=$(abspath $(ECO12_SRC)/constraints/$(word 1,$(subst _, ,$(1))).sdc) \
  PBUF_ECO_SETUP_TARGET=$(PBUF_ECO12_SETUP_TARGET) PBUF_ECO_HOLD_TARGET=$(PBUF_ECO12_HOLD_TARGET) \
  PBUF_ECO_INVERTER=$(4) PBUF_ECO_NOR=$(5) PBUF_TIMING_SPEF=$(6) > $(3) 2>&1 || { tail $(3); exit 1; }

# The used spare of one function, from the stage's list of changes, read
# when the recipe runs
eco12_used = $(shell awk '$$1 == "used" && $$4 == "$(1)" {print $$2}' $(ECO12_LAYOUT)/changes.txt)

# Both modes at each corner, against the stage's targets
ECO12_TIMING := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
eco12-timing: $(addprefix eco12-timing-,$(ECO12_TIMING))
	@set -o pipefail; cat $(foreach run,$(ECO12_TIMING),$(ECO12_LAYOUT)/timing_$(run).log) | grep "^ECO timing:" | tee $(ECO12_LAYOUT)/timing.txt

eco12-timing-%:
	@echo "eco12-timing: $*, log in $(ECO12_LAYOUT)/timing_$*.log"
	@test -n "$(call eco12_used,inverter)" -a -n "$(call eco12_used,nor)" \
	  || { echo "eco12-timing: the list of changes names no used inverter and NOR2"; exit 1; }
	@$(call eco12_timing,$*,$(ECO12_LAYOUT),$(ECO12_LAYOUT)/timing_$*.log,$(call eco12_used,inverter),$(call eco12_used,nor))

# The same timing of the routed 1.1 layout, to set beside the 1.1 sign-off's
# figures: the difference is the gap that the stage's targets carry
ECO12_GAP := $(abspath $(ECO12_DIR)/gap)
eco12-gap: $(addprefix eco12-gap-,$(ECO12_TIMING))
	@set -o pipefail; cat $(foreach run,$(ECO12_TIMING),$(ECO12_GAP)/timing_$(run).log) | grep "^ECO timing:" | tee $(ECO12_GAP)/timing.txt

eco12-gap-%:
	@mkdir -p $(ECO12_GAP)
	@echo "eco12-gap: $* of the 1.1 layout, log in $(ECO12_GAP)/timing_$*.log"
	@$(call eco12_timing,$*,$(abspath $(ECO_DIR)/layout),$(ECO12_GAP)/timing_$*.log,,)

# The stage's timing of the 1.2 layout on the 1.2 sign-off's extraction of
# each corner, to compare with its own on the changed paths
ECO12_SIGNOFF_OUT ?= build/signoff/pbuf_eco_1_2
ECO12_COMPARE := $(abspath $(ECO12_DIR)/compare)
ECO12_SIGNOFF_CORNER_slow := SS
ECO12_SIGNOFF_CORNER_typical := TT
ECO12_SIGNOFF_CORNER_fast := FF
eco12-compare: $(addprefix eco12-compare-,$(ECO12_TIMING))
	@set -o pipefail; cat $(foreach run,$(ECO12_TIMING),$(ECO12_COMPARE)/timing_$(run).log) | grep "^ECO timing:" | tee $(ECO12_COMPARE)/timing.txt

eco12-compare-%:
	@mkdir -p $(ECO12_COMPARE)
	@test -n "$(call eco12_used,inverter)" -a -n "$(call eco12_used,nor)" \
	  || { echo "eco12-compare: the list of changes names no used inverter and NOR2"; exit 1; }
	@echo "eco12-compare: $* on the sign-off's extraction, log in $(ECO12_COMPARE)/timing_$*.log"
	@$(call eco12_timing,$*,$(ECO12_LAYOUT),$(ECO12_COMPARE)/timing_$*.log,$(call eco12_used,inverter),$(call eco12_used,nor),$(abspath $(ECO12_SIGNOFF_OUT)/parasitics/$(ECO12_SIGNOFF_CORNER_$(word 2,$(subst _, ,$*))).spef))
