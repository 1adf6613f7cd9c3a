# Hand-off views with laypnr

ifndef LAYOUT_MAKE
include tools/layout.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(LAYOUT_RESULTS)/7_eco.odb
HANDOFF_MANIFEST ?= views/MANIFEST.sha256
HANDOFF_VIEWS ?= views
HANDOFF_SDC_DIR ?= $(abspath constraints)
HANDOFF_SDC_SOURCE ?= constraints/$$mode.sdc
HANDOFF_SDC_PATHS ?= constraints
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_TEXT := func.sdc shift.sdc pbuf.lef pbuf_slow.lib pbuf_fast.lib
HANDOFF_LARGE := pbuf.odb pbuf.def pbuf.gds pbuf.v pbuf_supplies.v pbuf_slow.spef pbuf_fast.spef
HANDOFF_OUT := $(abspath $(HANDOFF_DIR))
HANDOFF_WORK := $(HANDOFF_OUT)/work

# The thread count is pinned, like the flow's own, so that a rebuild from the
# same database can repeat its checksums. The GDS is written again without its
# time stamps, since the merge dates every stream.
HANDOFF_THREADS := 4

# One laypnr session in the flow's environment, its log in the work folder.
# Arguments: script, log name, further variables.
handoff_session = start=$$(date +%s); \
  $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/$(1)) RUN_LOG_NAME_STEM=$(2) \
  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) \
  RESULTS_DIR=$(HANDOFF_WORK) LOG_DIR=$(HANDOFF_WORK) REPORTS_DIR=$(HANDOFF_WORK) \
  OBJECTS_DIR=$(HANDOFF_WORK)/objects NUM_CORES=$(HANDOFF_THREADS) $(3) > /dev/null \
  || { tail -20 $(HANDOFF_WORK)/$(2).log; echo "handoff: $(2) FAILED, log in $(HANDOFF_WORK)/$(2).log"; exit 1; }; \
  echo "handoff: $(2) took $$(( $$(date +%s) - start )) s"

# Read constraints on the routed database and record the slacks of each
# corner. Arguments: constraints, name of the record, file to write or nothing.
handoff_slacks = $(call handoff_session,handoff_sdc.tcl,sdc_$(2), \
  HANDOFF_SDC=$(1) HANDOFF_SLACKS=$(HANDOFF_WORK)/$(2).txt HANDOFF_WRITE=$(3))

# Both records must be equal. Arguments: reference, candidate, their names.
handoff_same_slacks = cmp -s $(1) $(2) || { \
  echo "handoff: $(3) time differently"; paste $(1) $(2); exit 1; }

# laypnr stamps its name and version on the first line of each file. The
# committed views drop it and name the project's script instead.
# Arguments: input, output, header lines.
handoff_header = { printf '%s\n' $(3); sed '1{/generated-by: /d}' $(1); } > $(2)

# Header lines of the text views, in the shell of the recipe
HANDOFF_CONDITION_slow := SS at 0.63 V and 100 C
HANDOFF_CONDITION_fast := FF at 0.77 V and 0 C
HANDOFF_TITLE_lef = "\# Abstract of pbuf, written by flow/handoff_views.tcl"
HANDOFF_TITLE_lib = "/* Timing model of pbuf in mode func at the $(1) corner ($(HANDOFF_CONDITION_$(1))), written by flow/handoff_model.tcl */"
HANDOFF_TITLE_sdc = "\# Standalone constraints of pbuf in mode $$mode, written by flow/handoff_sdc.tcl" \
  "\# Source $(HANDOFF_SDC_SOURCE) at commit $$(git log -1 --format=%h -- $(HANDOFF_SDC_PATHS))$$(git diff --quiet HEAD -- $(HANDOFF_SDC_PATHS) || echo ' with local changes')" \
  "\# Corners slow and fast, routed database $(notdir $(HANDOFF_DB)) with SHA-256 $$(sha256sum $(HANDOFF_DB) | cut -c1-64)"

.PHONY: handoff handoff-update handoff-check handoff-check-bad

handoff:
	@test -f $(HANDOFF_DB) || { echo "handoff: no routed database $(HANDOFF_DB)"; exit 1; }
	@for view in def gds; do \
	  test -f $(basename $(HANDOFF_DB)).$$view || { echo "handoff: no $(basename $(HANDOFF_DB)).$$view beside the database"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_TEXT) $(HANDOFF_LARGE) MANIFEST.sha256 model_*.rpt)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR)"

	@cp $(HANDOFF_DB) $(HANDOFF_OUT)/pbuf.odb
	@cp $(basename $(HANDOFF_DB)).def $(HANDOFF_OUT)/pbuf.def
	@set -o pipefail; python3 scripts/gds_copy.py $(basename $(HANDOFF_DB)).gds $(HANDOFF_OUT)/pbuf.gds | sed 's/^/handoff: /'
	@$(call handoff_session,handoff_views.tcl,views)

	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,handoff_spef.tcl,spef_$$corner,HANDOFF_CORNER=$$corner HANDOFF_RULES='$$(RCX_RULES)'); \
	done

	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_slacks,$(HANDOFF_SDC_DIR)/$$mode.sdc,$$mode,$(HANDOFF_WORK)/$$mode.sdc); \
	  $(call handoff_slacks,$(HANDOFF_WORK)/$$mode.sdc,$${mode}_written,); \
	  $(call handoff_same_slacks,$(HANDOFF_WORK)/$$mode.txt,$(HANDOFF_WORK)/$${mode}_written.txt,constraints/$$mode.sdc and the written $$mode.sdc); \
	  sed "s/^/handoff: $$mode /" $(HANDOFF_WORK)/$$mode.txt; \
	  $(call handoff_header,$(HANDOFF_WORK)/$$mode.sdc,$(HANDOFF_OUT)/$$mode.sdc,$(HANDOFF_TITLE_sdc)); \
	done

	@grep -v '^set_driving_cell' $(HANDOFF_OUT)/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	@grep -E '^set_timing_derate -(early|late) [0-9.]+$$' $(HANDOFF_OUT)/func.sdc > $(HANDOFF_WORK)/derates.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,handoff_model.tcl,model_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc); \
	  $(call handoff_session,handoff_compare.tcl,compare_$$corner,HANDOFF_CORNER=$$corner \
	    HANDOFF_DERATES=$(HANDOFF_WORK)/derates.sdc HANDOFF_REPORT=$(HANDOFF_OUT)/model_$$corner.rpt); \
	  tail -1 $(HANDOFF_OUT)/model_$$corner.rpt | sed "s/^/handoff: $$corner model, /"; \
	done

	@$(call handoff_header,$(HANDOFF_WORK)/pbuf.lef,$(HANDOFF_OUT)/pbuf.lef,$(HANDOFF_TITLE_lef))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_header,$(HANDOFF_WORK)/pbuf_$(corner).lib,$(HANDOFF_OUT)/pbuf_$(corner).lib,$(call HANDOFF_TITLE_lib,$(corner)));)
	@cd $(HANDOFF_OUT) && { echo "# SHA-256 of the large hand-off views of pbuf, written by make handoff"; sha256sum $(HANDOFF_LARGE); } > MANIFEST.sha256
	@cd $(HANDOFF_OUT) && ls -l $(HANDOFF_TEXT) $(HANDOFF_LARGE) MANIFEST.sha256 model_*.rpt \
	  | awk '{printf "handoff: %-16s %10d bytes\n", $$9, $$5}'

# Copy the text views and the manifest into views/ after a new layout
handoff-update:
	@test -f $(HANDOFF_OUT)/MANIFEST.sha256 || { echo "handoff-update: no views in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_VIEWS)
	cp $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_TEXT) MANIFEST.sha256) $(HANDOFF_VIEWS)/

# Every built file must match the manifest, and none may be listed on one
# side only
handoff-check:
	@echo "handoff-check: $(HANDOFF_DIR) against $(HANDOFF_MANIFEST)"
	@test -f $(HANDOFF_OUT)/MANIFEST.sha256 || { echo "handoff-check: no views in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@manifest=$(abspath $(HANDOFF_MANIFEST)); cd $(HANDOFF_OUT) && \
	  { sha256sum --check $$manifest; status=$$?; \
	    extra=$$(diff <(awk '!/^#/ {print $$2}' $$manifest | sort) <(awk '!/^#/ {print $$2}' MANIFEST.sha256 | sort) | grep '^[<>]'); \
	    test -z "$$extra" || { echo "$$extra" | sed 's/^</handoff-check: listed, not built:/; s/^>/handoff-check: built, not listed:/'; status=1; }; \
	    if [ $$status = 0 ]; then echo "handoff-check: passed"; else echo "handoff-check: FAILED"; fi; exit $$status; }

# The manifest check must fail on a wrong checksum and on a file that is not
# built, and the reread of the written constraints on a changed file. The
# changed file is timed on the copy of the database that the views came from.
handoff-check-bad: HANDOFF_DB = $(HANDOFF_OUT)/pbuf.odb
handoff-check-bad:
	@test -f $(HANDOFF_WORK)/func.txt || { echo "handoff-check-bad: no views in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@$(MAKE) --no-print-directory handoff-check HANDOFF_MANIFEST=tests/cases/handoff_manifest_bad.sha256 > $(HANDOFF_WORK)/check_bad.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/check_bad.log; \
	if [ $$status != 0 ] && grep -q "^pbuf.def: FAILED$$" $(HANDOFF_WORK)/check_bad.log \
	  && grep -q "listed, not built: pbuf_typical.spef" $(HANDOFF_WORK)/check_bad.log; then \
	  echo "handoff-check-bad: the manifest check failed on pbuf.def and pbuf_typical.spef, as it must"; \
	else \
	  echo "handoff-check-bad: the manifest check did not fail as it must"; exit 1; \
	fi
	@$(call handoff_slacks,$(abspath tests/cases/handoff_func_changed.sdc),func_changed,)
	@if ( $(call handoff_same_slacks,$(HANDOFF_WORK)/func.txt,$(HANDOFF_WORK)/func_changed.txt,constraints/func.sdc and handoff_func_changed.sdc) ); then \
	  echo "handoff-check-bad: the reread did not tell the changed constraints apart"; exit 1; \
	else \
	  echo "handoff-check-bad: the reread told the changed constraints apart, as it must"; \
	fi
