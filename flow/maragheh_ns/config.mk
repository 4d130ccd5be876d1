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
export SDC_FILE            = $(PROJECT_ROOT)/constraints/maragheh_ns_1g_func.sdc
export FLOW_SDC            = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The tiles enter as their abstract and one timing view per corner.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export ADDITIONAL_LEFS     = $(TILE_VIEWS)/ns_tile.lef
export ADDITIONAL_LIBS     = $(TILE_VIEWS)/ns_tile_WC.lib

# Repairs see the slow corner for setup and the fast one for hold, each with
# the tile's view of that corner.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ns_tile_WC.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ns_tile_BC.lib
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ns_tile_WC.lib
export TC_LIB_FILES        = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/ns_tile_TC.lib
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ns_tile_BC.lib
export ADDITIONAL_GDS      = $(TILE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY     = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan_finish.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/check_macros.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/tiles.tcl
export TOP_ASPECT           = 1.4
export TOP_TILE_GAP_UM      = 1.08
export TOP_SPINE_MIN_UM     = 28.0
export TOP_STRIP_UTIL       = 0.5
export TOP_STRIP_MIN_UM     = 12.96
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

# Wires that the router left within 72 nm of the notch wall beside a sample
# pin are routed again before the fill cells go in (wall_clear.tcl).
export PRE_FILLCELL_TCL      = $(TOP_FLOW)/wall_clear.tcl

# Repairs aim 20% under the slew and load limits. At the limit itself, the
# scan_en branches to the memory ports' read registers came out 5 ps over
# the SDC's 320 ps once sign-off extracted the routed wires (R011).
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains are stitched after the first global placement, from the start edge.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS                   = clk:112-119 pclk:120
export SCAN_MAX_FLOPS                = 700
export SCAN_START_EDGE               = west

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree's own timing repair is skipped, so that the port budgets are read
# again from the built tree before setup and hold are repaired.
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tiles are fed from the clk pin by trunks of their own, and the spine's
# tree or the trunks are delayed until the tiles' registers, by the tile's
# mean written with its views, meet the spine's mean arrival (cts_finish.tcl).
# A tile's delay buffers take the size of TILE_CLOCK_BUFFER or of a trim cell,
# whichever brings its registers nearest the spine's mean. The trunks and the
# spine's delay buffers are LVT, as the tree's own buffers are: with RVT the
# trunk to a north tile took 158 ps at SS, and every register of the top
# waited for it (R031's mean arrival 439.1 ps; 405.8 ps with LVT, R032
# layout 2).
export TILE_CLOCK_FILE        = $(TILE_VIEWS)/ns_tile_WC.clock
export TILE_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_L
export TILE_TRUNK_STEP_UM     = 80
export TILE_CLOCK_BUFFER      = BUFx4_ASAP7_75t_R
export TILE_CLOCK_TRIM_CELLS  = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L

# An input port that the repairs before the tree left without a buffer gets
# this one back when the tree is finished (flow/cts_finish.tcl).
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_R
export PORT_BUFFER_EXCEPT     = scan_en scan_mode

# Clock gates are sized before the tree, and scan chains walked again in the
# order of the built tree, as in the tile.
export CLOCK_GATE_CELL        = ICGx3_ASAP7_75t_L
export SCAN_TREE_ORDER        = 1
export CLOCK_WIRE_LAYER       = M5
export MACRO_CLOCK_BUFFER     = BUFx24_ASAP7_75t_R

# Every pin of the tree keeps the 55 ps clock slew limit at every corner and
# in every mode (make sta-top-clocks). The tree aims 5 ps under it: aimed at
# the limit, two trunk buffers' inputs behind a 15 fF wire read 59.8 ps at SS
# once routed (R029's second layout). Hold is repaired with 20 ps in hand: the routed
# layout is not repaired for hold (tools/route_repair.tcl), and with 10 ps the
# memory read-data inputs came out of routing 3.5 ps short (R017), and with
# clock gates of up to 32 registers 1.2 ps over at FF (sign-off slack check).
export CLOCK_MAX_SLEW         = 50
export HOLD_SLACK_MARGIN      = 20

# Every driver keeps to the scan-enable tree's fanout target.
export MAX_FANOUT             = 64

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Signals run on M2 to M7; M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Global routing keeps 10% of the tracks in reserve (flow/grt_layers.tcl), and
# 5% on M5 to M7, which at the top carry the spine's long vertical routes and
# few pins. With 10% there the spine ended global routing one track over on M5
# at two edges; with 5%, at one (same netlist, setup +58.5 ps, hold +7.9 ps).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_layers.tcl
export GRT_LAYER_RESERVE    = 0.10
export GRT_UPPER_LAYERS     = M5-M7
export GRT_UPPER_RESERVE    = 0.05

# Global routing stopped at its default 30 rounds with overflow left that
# further rounds remove (R016). Timing-critical nets get no extra room at
# global routing: the top keeps its slack without it, and the spine's mouth
# then overflows by one track in place of two.
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 100 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose

# The repair on the routed wires aims for this much setup slack (ps). Flat
# timing counts the tiles' registers into the mean clock arrival that the
# memory ports' budgets start from, and reads those ports about 7 ps worse
# than the top's own sign-off: R029's third layout read +3.1 ps at 1 GHz at
# sign-off and -3.8 ps flat (mem1_rdata[191] to r_data_q[450]).
export ROUTED_SETUP_MARGIN = 15

# Leaf clock drivers whose registers lie more than ROUTED_CLOCK_BOUND (ps) from
# the mean arrival at SS on the routed wires are sized again before the routed
# repair (route_clock_trim.tcl). The router's extraction reads single
# registers up to 4 ps apart from sign-off's (R032 layout 2), and the release
# 1.3 target holds port registers within 14.8 ps of the mean.
export ROUTED_CLOCK_TRIM_TCL   = $(TOP_FLOW)/route_clock_trim.tcl
export ROUTED_CLOCK_BOUND      = 8
export ROUTED_CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                 BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
