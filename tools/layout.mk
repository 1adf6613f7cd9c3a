# Layout with laypnr in OpenROAD-flow-scripts

LAYPNR ?= laypnr
LAYOUT_EXE ?= $(shell command -v $(LAYPNR))
LAYOUT_WORK ?= build/flow
LAYOUT_NETLIST ?= build/synth/pbuf.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_RESULTS := $(abspath $(LAYOUT_WORK))/results/asap7/pbuf/base
LAYOUT_REPORTS := $(abspath $(LAYOUT_WORK))/reports/asap7/pbuf/base

# The platform resets DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist and constraints enter the flow as its synthesis results, and
# -o keeps the flow from running its own synthesis on each call. The flow's
# stages run one at a time, even under a parallel make.
LAYOUT_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The placement checks, on constraints of your choice
LAYOUT_CHECK_SDC ?= $(LAYOUT_SDC)
LAYOUT_CHECK = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/check_place.tcl) \
  CHECK_DB=3_place.odb CHECK_SDC=$(abspath $(LAYOUT_CHECK_SDC)) RUN_LOG_NAME_STEM=3_6_check

.PHONY: flow-floorplan flow-place flow-check flow-picture

# A changed netlist starts the layout again. The constraints are sourced from
# their own folder, so that they find their helpers.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	if cmp -s $< $@; then touch $@; else rm -f $(LAYOUT_RESULTS)/[1-6]_*; cp $< $@; fi

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $@

# The flow does not follow its settings and hooks, so a hook whose content
# changed drops the first stage that reads it, and the flow redoes that stage
# and all after it. A new date alone drops nothing.
LAYOUT_HOOKS := config.mk:2_1_floorplan floorplan.tcl:2_1_floorplan \
  macros.tcl:2_2_floorplan_macro pins.tcl:2_2_floorplan_macro \
  pdn.tcl:2_4_floorplan_pdn scan.tcl:2_4_floorplan_pdn
LAYOUT_STALE = mkdir -p $(LAYOUT_RESULTS); for hook in $(LAYOUT_HOOKS); do \
	  file=flow/$${hook%%:*}; stage=$(LAYOUT_RESULTS)/$${hook\#*:}.odb; \
	  record=$(LAYOUT_RESULTS)/hook_$${hook%%:*}.sha256; \
	  sum=$$(sha256sum $$file); \
	  if [ "$$(cat $$record 2>/dev/null)" != "$$sum" ]; then rm -f $$stage; echo "$$sum" > $$record; fi; \
	done

flow-floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@$(LAYOUT_STALE)
	$(LAYOUT_MAKE) floorplan

# Through placement, with the scan chains stitched after global placement, then
# the placement checks, the DEF for the early sign-off run and the worst slack
flow-place: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@$(LAYOUT_STALE)
	$(LAYOUT_MAKE) place
	$(LAYOUT_CHECK)
	$(LAYOUT_MAKE) 3_place.odb.def
	cp $(LAYOUT_RESULTS)/3_place.odb.def $(LAYOUT_WORK)/pbuf_placed.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_WORK)/pbuf_placed.def --config flow/config.mk
	grep -A12 "report_tns" $(LAYOUT_REPORTS)/3_detailed_place.rpt

flow-check:
	@test -f $(LAYOUT_RESULTS)/3_place.odb || { echo "No placed design: run make flow-place first"; exit 1; }
	$(LAYOUT_CHECK)

# The picture is drawn large, so that the cells show, and then shrunk
flow-picture: $(LAYOUT_WORK)/pbuf_placed.def
	QT_QPA_PLATFORM=offscreen openroad -python -exit flow/picture.py \
	  $(LAYOUT_WORK)/pbuf_placed.def $(LAYOUT_WORK)/pbuf_layout.png
	convert $(LAYOUT_WORK)/pbuf_layout.png -resize 400x400 $(LAYOUT_WORK)/pbuf_layout_small.png

# Worst paths of a stage database, with the constraints read afresh
REPORT_DB ?= 3_place.odb
flow-paths:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/report_paths.tcl) \
	  REPORT_DB=$(REPORT_DB) REPORT_SDC=$(abspath $(LAYOUT_SDC)) RUN_LOG_NAME_STEM=paths_$(basename $(REPORT_DB))

# Placed netlist with the stitched chains, for the equivalence check
NETLIST_DB ?= 3_place.odb
$(LAYOUT_RESULTS)/3_place.odb:
	@echo "No placed design in $(LAYOUT_RESULTS): run flow-place first"; exit 1

$(LAYOUT_WORK)/pbuf_placed.v: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) \
	  NETLIST_DB=$(NETLIST_DB) NETLIST_OUT=$(abspath $@) RUN_LOG_NAME_STEM=netlist_$(basename $(NETLIST_DB))
