# Commands of gatesyn, eqcheck, laypnr and poppy

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# The ORFS flow runs on laypnr in place of openroad
LAYOUT_EXE ?= $(shell command -v $(LAYPNR))

SYNTH_DIR ?= build/synth
STAGE_SWEEP ?= 1 2 3 4

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := tools/synth.tcl design.json constraints/func.sdc constraints/common.tcl $(RTL_FILES)

.PHONY: synth synth-sweep equiv FORCE

# Synthesis at the RTL's own STAGE_ENTRIES
synth: $(SYNTH_DIR)/pbuf.v

# A stamp that changes only when the content of an input changes, so that a
# new date alone starts no synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(SYNTH_DIR)/pbuf.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: pbuf at the RTL's STAGE_ENTRIES, log in $(SYNTH_DIR)/main.log"
	@mkdir -p $(SYNTH_DIR)
	@$(GATESYN) tools/synth.tcl $(SYNTH_DIR)/main > $(SYNTH_DIR)/main.log 2>&1; \
	status=$$?; grep -E "^synth:|ERROR|FLOW-040" $(SYNTH_DIR)/main.log; exit $$status
	cp $(SYNTH_DIR)/main/pbuf.v $@

# Synthesis at each STAGE_ENTRIES, for the size study
synth-sweep: $(foreach entries,$(STAGE_SWEEP),$(SYNTH_DIR)/pbuf_se$(entries).v)
	@for entries in $(STAGE_SWEEP); do \
	  printf "STAGE_ENTRIES %s: %s cells, %s um2\n" $$entries \
	    "$$(awk '$$1 == "cells" {print $$2}' $(SYNTH_DIR)/se$$entries/results.txt)" \
	    "$$(awk '$$1 == "area" {print $$2}' $(SYNTH_DIR)/se$$entries/results.txt)"; \
	done

$(SYNTH_DIR)/pbuf_se%.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: pbuf at STAGE_ENTRIES $*, log in $(SYNTH_DIR)/se$*.log"
	@mkdir -p $(SYNTH_DIR)
	@$(GATESYN) tools/synth.tcl $(SYNTH_DIR)/se$* $* > $(SYNTH_DIR)/se$*.log 2>&1; \
	status=$$?; grep -E "ERROR|FLOW-040" $(SYNTH_DIR)/se$*.log; exit $$status
	cp $(SYNTH_DIR)/se$*/pbuf.v $@

# Equivalence of a netlist with the RTL. EQUIV_SCAN=1 is for a netlist with
# stitched chains: scan_en is held low and scan_out is compared on neither side.
EQUIV_NETLIST ?= $(SYNTH_DIR)/pbuf.v
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_SCAN ?= 0
EQUIV_LIBRARIES = $(shell cat $(SYNTH_DIR)/main/libraries.txt)

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/pbuf.v
	@echo "equiv: $(EQUIV_NETLIST) against the RTL, in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp -r $(SYNTH_DIR)/main/stages $(EQUIV_DIR)/in/stages
	@echo "equiv: writing the reference"
	@$(GATESYN) ref --top pbuf $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
	  $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	  --findings $(EQUIV_DIR)/in/reference.found -o $(EQUIV_DIR)/in/reference.v \
	  $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || (tail $(EQUIV_DIR)/reference.log; exit 1)
ifeq ($(EQUIV_SCAN),1)
	@python3 scripts/drop_ports.py --top pbuf --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
else
	@cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
endif
	@sed -e "s|@LIBERTY@|$(foreach library,$(EQUIV_LIBRARIES),'$(library)',)|; s|,]|]|" \
	     -e "$(if $(filter 1,$(EQUIV_SCAN)),s|^#constants:|constants:|)" \
	  tools/eqcheck/pbuf.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: eqcheck, log in $(EQUIV_DIR)/eqcheck.log"
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml 2>&1 | grep -E "Verdict|Found difference|suspect"; \
	grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.log

# Every bench run in the four-state simulator. The kit's model of the clock
# gate cell comes from the platform.
SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES = $(RTL_FILES) $(wildcard macros/*.sv) $(SIM_CELLS) tb/pbuf_tb.sv

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@failed=0; while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' '_'); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top pbuf_tb --seed $(SIM_SEED) $$args +period_ns=0.941176 > $(SIM_DIR)/$$name.log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $(SIM_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "sim: $$args passed"; \
	  else echo "sim: $$args FAILED (exit $$status), see $(SIM_DIR)/$$name.log"; failed=$$((failed + 1)); fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "sim: $$failed failed"; test $$failed -eq 0

# Every command that the build and its checks run
TOOLS_NEEDED = signoff $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad verilator
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done; echo "tools: $(TOOLS_NEEDED) present"
