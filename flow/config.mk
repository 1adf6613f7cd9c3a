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
export POST_PDN_TCL = $(PBUF_FLOW)/scan.tcl

# Placement, with the scan chains stitched after global placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PBUF_FLOW)/scan.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
