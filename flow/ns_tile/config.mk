# ---------------------------------------------------------------------------
# config.mk: flow settings of the sampler tile
# ---------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW    := $(PROJECT_ROOT)/flow/ns_tile
SRAM_NAMES   := fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = ns_tile
export DESIGN_NICKNAME     = ns_tile
export WORK_HOME           = $(PROJECT_ROOT)/build/flow/ns_tile
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ns_tile.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/ns_tile_1g_func.sdc
export FLOW_SDC            = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Synthesis maps to LVT and RVT. SLVT is loaded so that repair can swap it in
# on the paths that need it.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export ADDITIONAL_LEFS     = $(foreach sram,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
export ADDITIONAL_LIBS     = $(foreach sram,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY     = fake.*

# Corner lists for the timing views; the SRAMs have one view for all three.
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES        = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repairs see the slow corner for setup and the fast one for hold.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_LIB_FILES)
export FAST_LIB_FILES      = $(BC_LIB_FILES)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is computed from the macro columns and the cell area before the
# floorplan is initialized, so DIE_AREA and CORE_AREA are set by that script.
export PRE_FLOORPLAN_TCL    = $(TILE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/check_macros.tcl
export MACRO_PLACEMENT_TCL  = $(TILE_FLOW)/macros.tcl
export TILE_UTILIZATION     = 0.54
export TILE_CHANNEL_UM      = 18.0
# The columns stand 6.48 um above the core's south edge. Flush with it, the
# lowest pin of a west-facing register file was reached from below through
# its supply bar, and the router left a short there. The corridor under the
# columns carries the wires from the western channels to the logic strip, and
# once clock gates of up to 32 registers narrowed that strip, global routing
# overflowed there on M2 with the columns at 2.16 um (12 edges between two
# prefetch banks). At 4.32 um 10 edges were left, at 6.48 um none (with the
# slew and load margins below).
export TILE_FLOOR_UM        = 6.48
# Two macros stacked in one column stand one row step (2.16 um) further apart
# than their row snap leaves them (0.96 um between the prefetch banks). At
# 1 GHz the wires that cross the prefetch column from its channel to the
# register files and the logic strip filled that gap and the M6 tracks over
# the banks, and global routing ended 3 tracks over on 3 gcell edges there.
export TILE_STACK_GAP_UM    = 2.16
# The top's outline as the tile's height is chosen for it: its south strip,
# least gap between tiles and least spine (flow/maragheh_ns/config.mk).
export TILE_FIT_STRIP_UM    = 12.96
export TILE_FIT_GAP_UM      = 1.08
export TILE_FIT_SPINE_UM    = 28.0
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/check_supply.tcl
export PDN_TCL              = $(TILE_FLOW)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(TILE_FLOW)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
# Below the 0.62 of the first placements, the channel logic spreads into the
# rows above the short columns: less overflow at global route and more slack.
export PLACE_DENSITY         = 0.58
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/check_endpoints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/check_placed.tcl

# Repairs aim 20% under the slew and load limits, as at the top. The tile's
# routed wires get no repair of their own, and at the limit itself one INVx1
# that repair put in front of ten inverters came out at 342 ps of slew at SS
# against the SDC's 320 ps once sign-off extracted them.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains are stitched after the first global placement, from the start edge.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS                   = clk:0-27
export SCAN_MAX_FLOPS                = 700
export SCAN_START_EDGE               = east

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The SRAMs' clock pins come off before the tree and hang on it after. The
# tree's own timing repair is skipped, so that the port budgets are read again
# from the built tree before setup and hold are repaired.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_WIRE_LAYER       = M5

# Each SRAM's clock driver. The clock slew limit holds at every pin and corner:
# an RVT BUFx12f drove the two clock pins of a 1R1W SRAM (about 50 fF) at 77 ps
# at SS, 60 ps at the pins. The BUFx24 of release 1.1 drew the tile's worst
# static drop, so the driver is an LVT BUFx16f.
export MACRO_CLOCK_BUFFER     = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_OFFSET_UM  = 4.0
export MODE_REGISTERS         = u_mbist.active_q*

# An input port that the repairs before the tree left without a buffer gets
# this one back when the tree is finished (flow/cts_finish.tcl).
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_R
export PORT_BUFFER_EXCEPT     = scan_en scan_mode

# Synthesis gives every clock gate ICGx1, too weak for even 3 to 6 registers;
# the gates are sized before the tree, so that no buffer hangs below a small
# one. Gates of up to 32 registers get a subtree from the tree builder.
export CLOCK_GATE_CELL        = ICGx3_ASAP7_75t_L

# An SRAM whose inputs miss hold is clocked from higher up the tree, while its
# inputs keep this much setup slack (ps), the specification's SRAM pin slack.
export MACRO_PIN_SLACK        = 55

# Scan chains are walked again in the order of the built tree, so that a shift
# path joins flops under one branch and needs no hold buffer.
export SCAN_TREE_ORDER        = 1

# The tree aims at the clock slew limit that every pin of it keeps at every
# corner and in every mode (make sta-tile-clocks). Hold is repaired with 10 ps
# in hand, since flat timing reads hold inside a block a few ps worse than the
# block alone.
export CLOCK_MAX_SLEW         = 55
export HOLD_SLACK_MARGIN      = 10

# Every driver keeps to the scan-enable tree's fanout target.
export MAX_FANOUT             = 64

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# M7 and above belong to the top level.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Global routing keeps 10% of the tracks in reserve (flow/grt_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_layers.tcl
export GRT_LAYER_RESERVE    = 0.10

# The repair on the routed wires aims for this much setup slack (ps). The
# router's timer picks another register near the mean clock arrival as the
# reference of the port budgets than sign-off does: it read +5.4 ps where
# sign-off read -1.5 ps on two memory read-data inputs (R029's first layout),
# whose paths carry four hold buffers against 35 ps of hold slack at FF.
export ROUTED_SETUP_MARGIN  = 10
