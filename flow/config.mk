# ============================================================================
# config.mk
# Layout flow settings for kersantite_hme on ASAP7
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = kersantite_hme
export DESIGN_NICKNAME = kersantite_hme
export PLATFORM        = asap7
export FLOW_VARIANT    = base

export SDC_FILE        = $(PROJECT_DIR)/constraints/kersantite_hme.sdc
export VERILOG_FILES   = $(RTL_FILES)

# ============================================================================
# Libraries and corners
# ============================================================================

# RVT first: taps, ties, fill and the port driver of the constraints are RVT.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC

MACRO_NAMES            = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
MACRO_LEFS             = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS             = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The register files have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen with the RTL: a 3:2 core on the placement grid (4,056 sites
# by 536 rows) at 56% starting utilization, cells plus macros over the core.
# floorplan.tcl checks each new netlist against that figure.
export DIE_AREA              = 0 0 223.344 149.040
export CORE_AREA             = 2.16 2.16 221.184 146.880
export FLOORPLAN_UTILIZATION = 56
export FLOORPLAN_ASPECT      = 1.5
export FLOORPLAN_MARGIN      = 2.16
export MACRO_HALO            = 2.0
export MACRO_CHANNEL         = 18.0

export MACRO_ROWS_HALO_X     = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y     = $(MACRO_HALO)
export MACRO_PLACE_HALO      = $(MACRO_HALO) $(MACRO_HALO)

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_DIR)/pins.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/placed_def.tcl

export SCAN_CHAIN_LIMIT       = 1000

# ============================================================================
# Routing and run
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES         = 8
