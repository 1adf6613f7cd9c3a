# Donaghadee-PBUF layout settings

export DESIGN_NAME     = pbuf
export DESIGN_NICKNAME = pbuf
export PLATFORM        = asap7

PBUF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PBUF_ROOT := $(abspath $(PBUF_FLOW)/..)

export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PBUF_ROOT)/build/synth/pbuf.v
export SDC_FILE            ?= $(PBUF_ROOT)/constraints/func.sdc

# Libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

PBUF_MACROS = fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(PBUF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PBUF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register files ship with no layout
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Standard-cell area in um2 measured at trial synthesis. The outline is
# derived from this one figure and is frozen with it at RTL freeze.
export PBUF_CELL_AREA = 5791

# The stock initialisation runs first and floorplan.tcl replaces its outline.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 2.16
export FOOTPRINT_TCL     = $(PBUF_FLOW)/floorplan.tcl

# Macros and pins. The output strip holds the four output queues and the
# staging of the east-facing slices; at 14.5 um it was full and pushed the
# port registers of slice 0 away from their pins (run 004).
export PBUF_OUTPUT_STRIP = 22.5
export MACRO_PLACEMENT_TCL  = $(PBUF_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PBUF_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# Power grid, then the scan swap
export PDN_TCL      = $(PBUF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PBUF_FLOW)/scan_swap.tcl

# Placement, with the scan chains stitched after global placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PBUF_FLOW)/scan_stitch.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# SLVT buffers only, and a bound on skew in ps, so that the tree builder
# does not spend skew on slack. An LVT tree of the same shape came to 348 ps
# of insertion on the routed design, 2 ps under the limit. The register file
# and memory clock pins are held off the tree and get buffers of their own
# beside its leaves after it (cts.tcl, post_cts.tcl).
export CTS_BUF_LIST    = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PBUF_CLOCK_SKEW = 40
export PRE_CTS_TCL     = $(PBUF_FLOW)/cts.tcl
export POST_CTS_TCL    = $(PBUF_FLOW)/post_cts.tcl

# The flow's own repair after the tree would time the ports against the clock
# source. post_cts.tcl reads the constraints again once the tree stands, so
# that port budgets count from its mean arrival, adds shift mode, and repairs
# both (modes.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PBUF_SDC_FILE          = $(PBUF_ROOT)/constraints/func.sdc
export PBUF_SHIFT_SDC_FILE    = $(PBUF_ROOT)/constraints/shift.sdc
export HOLD_SLACK_MARGIN      = 5

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PBUF_FLOW)/route.tcl

# ASAP7 has no antenna rules, so antenna repair only costs router passes.
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill with filler cells alone, since decap cells put in after routing can
# break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Finishing
export PRE_FINAL_REPORT_TCL = $(PBUF_FLOW)/final.tcl
