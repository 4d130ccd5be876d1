# ---------------------------------------------------------------------------
# config.mk: flow settings of the top level
# ---------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/maragheh_ns
TILE_VIEWS   := $(PROJECT_ROOT)/build/flow/ns_tile/results/asap7/ns_tile/base

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = maragheh_ns
export DESIGN_NICKNAME     = maragheh_ns
export WORK_HOME           = $(PROJECT_ROOT)/build/flow/maragheh_ns
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/maragheh_ns.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/maragheh_ns_func.sdc
export FLOW_SDC            = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The tiles enter as their abstract and their slow timing view.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export ADDITIONAL_LEFS     = $(TILE_VIEWS)/ns_tile.lef
export ADDITIONAL_LIBS     = $(TILE_VIEWS)/ns_tile_WC.lib
export ADDITIONAL_GDS      = $(TILE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY     = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/check_macros.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/tiles.tcl
export TOP_ASPECT           = 1.4
export TOP_TILE_GAP_UM      = 1.08
export TOP_SPINE_MIN_UM     = 30.0
export TOP_STRIP_UTIL       = 0.5
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/check_supply.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PLACE_DENSITY         = 0.55
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/check_endpoints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/check_placed.tcl

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains are stitched after the first global placement, from the start edge.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS                   = clk:112-119 pclk:120
export SCAN_MAX_FLOPS                = 700
export SCAN_START_EDGE               = west

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
