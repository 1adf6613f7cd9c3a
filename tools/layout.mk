# Layout with laypnr in OpenROAD-flow-scripts

LAYPNR ?= laypnr
LAYOUT_EXE ?= $(shell command -v $(LAYPNR))
LAYOUT_WORK ?= build/flow
LAYOUT_NETLIST ?= build/synth/pbuf.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_RESULTS := $(abspath $(LAYOUT_WORK))/results/asap7/pbuf/base
LAYOUT_REPORTS := $(abspath $(LAYOUT_WORK))/reports/asap7/pbuf/base
LAYOUT_LOGS := $(abspath $(LAYOUT_WORK))/logs/asap7/pbuf/base

# The platform resets DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# CTS_ARGS replaces the flow's own options, so they are repeated, and the
# buffer list and the bound are taken from config.mk inside the flow.
LAYOUT_CTS_ARGS := -sink_clustering_enable -repair_clock_nets \
  -buf_list {$$(CTS_BUF_LIST)} -max_skew $$(PBUF_CLOCK_SKEW)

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
  CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The placement checks, on constraints of your choice
LAYOUT_CHECK_SDC ?= $(LAYOUT_SDC)
LAYOUT_CHECK = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/check_place.tcl) \
  CHECK_DB=3_place.odb CHECK_SDC=$(abspath $(LAYOUT_CHECK_SDC)) RUN_LOG_NAME_STEM=3_6_check

.PHONY: flow-floorplan flow-place flow-check flow-picture flow-cts flow-route flow-final flow-eco

# A changed netlist starts the layout again. The constraints are sourced from
# their own folder, so that they find their helpers.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	if cmp -s $< $@; then touch $@; else rm -f $(LAYOUT_RESULTS)/[1-6]_*; cp $< $@; fi

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $@

# The flow does not follow its settings and hooks, so a hook whose content
# changed drops the first stage that reads it, and the flow redoes that stage
# and all after it. A new date alone drops nothing. config.mk is split at its
# stage headings, and only its settings count, not its comments.
LAYOUT_HOOKS := floorplan.tcl:2_1_floorplan \
  macros.tcl:2_2_floorplan_macro pins.tcl:2_2_floorplan_macro \
  pdn.tcl:2_4_floorplan_pdn scan_procs.tcl:2_4_floorplan_pdn scan_swap.tcl:2_4_floorplan_pdn \
  scan_stitch.tcl:3_3_place_gp \
  cts.tcl:4_1_cts port_buffer.tcl:4_1_cts post_cts.tcl:4_1_cts \
  modes.tcl:4_1_cts route.tcl:5_1_grt final.tcl:6_1_fill
LAYOUT_CONFIG_HEADINGS := Clock tree|Global routing|Detailed routing|Finishing
LAYOUT_CONFIG_STAGES := 2_1_floorplan 4_1_cts 5_1_grt 5_2_route 6_1_fill
LAYOUT_STALE = mkdir -p $(LAYOUT_RESULTS); for hook in $(LAYOUT_HOOKS); do \
	  file=flow/$${hook%%:*}; stage=$(LAYOUT_RESULTS)/$${hook\#*:}.odb; \
	  record=$(LAYOUT_RESULTS)/hook_$${hook%%:*}.sha256; \
	  sum=$$(sha256sum $$file); \
	  if [ "$$(cat $$record 2>/dev/null)" != "$$sum" ]; then rm -f $$stage; echo "$$sum" > $$record; fi; \
	done; \
	section=0; for stage in $(LAYOUT_CONFIG_STAGES); do \
	  record=$(LAYOUT_RESULTS)/hook_config.mk_$$stage.sha256; \
	  sum=$$(awk -v want=$$section '/^\# ($(LAYOUT_CONFIG_HEADINGS))$$/ {s++} s == want && !/^\#/ && NF' flow/config.mk | sha256sum); \
	  if [ "$$(cat $$record 2>/dev/null)" != "$$sum" ]; then rm -f $(LAYOUT_RESULTS)/$$stage.odb; echo "$$sum" > $$record; fi; \
	  section=$$((section + 1)); \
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

# Clock trees, with the macro clock pins hung on their leaves and timing
# repaired after the constraints are read again, then the own checks on the
# estimated wires
flow-cts: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@$(LAYOUT_STALE)
	$(LAYOUT_MAKE) cts
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(LAYOUT_RESULTS)/4_cts.odb CHECKS_SPEF= CHECKS_DIR=build/own_checks_cts

# Global and detailed routing and filler cells, then a DEF of the routed design
# for sign-off runs between layouts
flow-route: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@$(LAYOUT_STALE)
	$(LAYOUT_MAKE) route
	$(LAYOUT_MAKE) 5_route.odb.def
	grep -E "GRT-9010|GRT-9011|GRT-0018" $(LAYOUT_LOGS)/5_1_grt.log | tail -3
	grep -E "DRT-0199" $(LAYOUT_LOGS)/5_2_route.log | tail -1

# Final database, DEF, netlist and parasitics, and the merged GDS
flow-final: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@$(LAYOUT_STALE)
	$(LAYOUT_MAKE) finish
	ls -l $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds

# Electrical ECO on the routed database, written as 7_eco beside 6_final, and
# its GDS merged with the cell layouts as the flow merges 6_final.gds. The
# KLayout technology is written afresh, since it finds the via definitions by
# a path relative to the work area, and a stale one drops every signal via
# without a warning.
LAYOUT_OBJECTS := $(abspath $(LAYOUT_WORK))/objects/asap7/pbuf/base
LAYOUT_VALUE = $(shell $(LAYOUT_MAKE) -s print-$(1) | sed 's/^$(1): //')

# Merge a DEF with the cells' layouts into GDS, for every release. The flow's
# KLayout technology names its LEF files relative to the flow's results, and
# a DEF in another folder loses its vias with warnings only, so the merge
# reads a copy with absolute paths beside the GDS and stops on those
# warnings. Arguments: DEF, GDS, log.
define gds_merge
	python3 scripts/lyt_absolute.py $(LAYOUT_OBJECTS)/klayout.lyt $(LAYOUT_RESULTS) $(dir $(2))klayout.lyt
	GDS_ALLOW_EMPTY='$(call LAYOUT_VALUE,GDS_ALLOW_EMPTY)' KLAYOUT_CMD=$(call LAYOUT_VALUE,KLAYOUT_CMD) \
	  $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=pbuf \
	  -rd in_def=$(1) \
	  -rd in_files="$(call LAYOUT_VALUE,GDSOAS_FILES)" \
	  -rd seal_file="" -rd out_file=$(2) \
	  -rd tech_file=$(dir $(2))klayout.lyt \
	  -rd layer_map="$(call LAYOUT_VALUE,GDS_LAYER_MAP)" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
	@! grep -m 3 -E "Cannot determine routing layers|Invalid via name" $(3) \
	  || { echo "gds-merge: the merge of $(1) lost vias, see $(3)"; exit 1; }
	tail -2 $(3)
endef

flow-eco:
	@test -f $(LAYOUT_RESULTS)/6_final.odb || { echo "No routed design: run make flow-final first"; exit 1; }
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco
	cp $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/7_eco.sdc
	$(LAYOUT_MAKE) do-klayout_tech do-klayout
	$(call gds_merge,$(LAYOUT_RESULTS)/7_eco.def,$(LAYOUT_RESULTS)/7_eco.gds,$(LAYOUT_LOGS)/7_eco_merge.log)
	ls -l $(LAYOUT_RESULTS)/7_eco.def $(LAYOUT_RESULTS)/7_eco.gds
