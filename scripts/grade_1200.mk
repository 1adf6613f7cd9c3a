# Release 2.0, the 1.2 GHz speed grade: the release 1.2 sources with the
# grade's own patches in grade_1200/, in a build folder of its own

GRADE_DIR := build/grade_1200
GRADE_SRC := $(GRADE_DIR)/src
# The grade's patches, those of the layout make include last
GRADE_PATCHES := $(sort $(wildcard grade_1200/*.patch)) $(sort $(wildcard tools/grade_1200/*.patch))
GRADE_ALL_PATCHES = $(ECO_PATCHES) $(ECO12_PATCHES) $(GRADE_PATCHES)
GRADE_COPY = $(MAKE) --no-print-directory -C $(GRADE_SRC)
GRADE_CONFIG := signoff/pbuf_1200.toml
# The configuration reads the grade's files from its folder, so a run on
# another GRADE_DIR names it
GRADE_SIGNOFF_VARS = -D grade=$(GRADE_DIR)
GRADE_CI_DIR := build/ci

.PHONY: grade-source

grade-source: $(GRADE_DIR)/design.json

$(GRADE_DIR)/source.sha256: FORCE
	$(call source_stamp,$(GRADE_ALL_PATCHES))

# The 1.1 patches, the 1.2 ones and then the grade's, each set in the order
# of its numbers
$(GRADE_DIR)/design.json: $(GRADE_DIR)/source.sha256
	$(call patched_copy,grade,$(GRADE_SRC),$(GRADE_ALL_PATCHES),$@)

# The sign-off's lock compares only committed files, so the bench that the
# grade's sign-off runs is checked here: the copy's bench must be the locked
# bench with the locked patches and the grade's two bench patches alone (the
# locked one and release 2.2's cases), its data the locked files, and its
# runs those of release 1.2
GRADE_BENCH_PATCHES := eco/3_bench.patch eco/1_2/3_bench.patch grade_1200/3_bench.patch grade_1200/4_bench.patch
GRADE_BENCH_CHECK = python3 scripts/bench_copy_check.py --bench tb/pbuf_tb.sv $(addprefix --patch ,$(GRADE_BENCH_PATCHES)) \
  --data tests/cases/descrambler_kat.hex --data tests/cases/skew_lanes.hex --data tests/cases/skew_cells.hex \
  --runs-of $(ECO12_DIR)/design.json --period core_clk=0.833333

.PHONY: grade-bench-check grade-bench-check-bad

grade-bench-check: grade-source eco12-source
	$(GRADE_BENCH_CHECK) $(GRADE_DIR)/design.json

# The same check must fail on a copy whose design description lost a run
grade-bench-check-bad: grade-source eco12-source
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"].remove("+test=stall +seed=1"); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(GRADE_DIR)/design.json $(GRADE_DIR)/design_run_removed.json
	@if $(GRADE_BENCH_CHECK) $(GRADE_DIR)/design_run_removed.json > $(GRADE_DIR)/bench_check_bad.log 2>&1; then \
	  echo "grade-bench-check-bad: the check passed a copy without the stall run"; exit 1; \
	else grep "bench_copy_check:" $(GRADE_DIR)/bench_check_bad.log | head -3 | sed 's/^/grade-bench-check-bad: failed as it should: /'; fi

# The grade's copy of the reference model and scan script tests, and its
# exceptions check with the check's own tests against the exceptions page
.PHONY: grade-unit

grade-unit: grade-source
	$(GRADE_COPY) unit
	$(GRADE_COPY) exceptions-check EXCEPTIONS_DOC=$(abspath doc/exceptions.rst)
	cd $(GRADE_SRC) && PBUF_EXCEPTIONS_DOC=$(abspath doc/exceptions.rst) $(PYTEST) -q tests/test_exceptions.py

# The grade's function on the RTL in CI: lock, design and bench
.PHONY: grade-function

grade-function: grade-bench-check
	$(SIGNOFF) run $(GRADE_CONFIG) $(GRADE_SIGNOFF_VARS) --only lock,design,bench -j 4 --out $(GRADE_CI_DIR)/grade_function

# Synthesis and placement of the grade in its copy, with the grade's
# constraints and flow settings, in its own build folders
GRADE_SYNTH_DIR := $(abspath $(GRADE_DIR)/synth)
GRADE_LAYOUT_WORK := $(abspath $(GRADE_DIR)/flow)
GRADE_LAYOUT = $(GRADE_COPY) SYNTH_DIR=$(GRADE_SYNTH_DIR) LAYOUT_WORK=$(GRADE_LAYOUT_WORK) LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/pbuf.v

.PHONY: grade-synth grade-place

grade-synth: grade-source
	$(GRADE_COPY) SYNTH_DIR=$(GRADE_SYNTH_DIR) synth

grade-place: grade-synth
	$(GRADE_LAYOUT) flow-place

# Clock trees on the grade's placement, with the repair after them, and the
# own checks on the estimated wires (insertion, skew, synchronizers, SLVT)
.PHONY: grade-cts

grade-cts: grade-place
	$(GRADE_LAYOUT) flow-cts

# What CI runs of the grade's layout, as it runs them of release 1.0: the
# copy's placement with the placement and floorplan checks and their failing
# cases, then on the placed design the scan flush with its failing cases, the
# equivalence of the scanned netlist with the grade's RTL, and the early
# sign-off of the DEF
GRADE_PLACED_DEF = $(GRADE_LAYOUT_WORK)/pbuf_placed.def
GRADE_PLACED_NETLIST = $(GRADE_LAYOUT_WORK)/pbuf_placed.v

.PHONY: grade-place-check grade-placed-netlist grade-scan-flush-placed grade-equiv-placed grade-early

grade-place-check: grade-synth
	$(GRADE_LAYOUT) place PBUF_PLACED_DEF=$(GRADE_PLACED_DEF) PBUF_PLACED_DB=$(GRADE_LAYOUT_WORK)/results/asap7/pbuf/base/3_place.odb

grade-placed-netlist: grade-place-check
	$(GRADE_LAYOUT) $(GRADE_PLACED_NETLIST)

grade-scan-flush-placed: grade-placed-netlist
	$(GRADE_LAYOUT) scan-flush NETLIST=$(GRADE_PLACED_NETLIST) SIM_CHECKS_DIR=$(abspath $(GRADE_DIR)/sim_checks)
	$(GRADE_LAYOUT) scan-flush-bad NETLIST=$(GRADE_PLACED_NETLIST) SIM_CHECKS_DIR=$(abspath $(GRADE_DIR)/sim_checks)

grade-equiv-placed: grade-placed-netlist
	$(GRADE_LAYOUT) equiv EQUIV_NETLIST=$(GRADE_PLACED_NETLIST) EQUIV_SCAN=1 EQUIV_DIR=$(abspath $(GRADE_DIR)/equiv_placed)

grade-early: grade-place-check
	$(SIGNOFF) run $(GRADE_CONFIG) $(GRADE_SIGNOFF_VARS) --early $(GRADE_PLACED_DEF) -j 4 --out $(GRADE_CI_DIR)/grade_early
