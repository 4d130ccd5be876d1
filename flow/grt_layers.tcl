# ---------------------------------------------------------------------------
# grt_layers.tcl: routing reserve at global routing
# ---------------------------------------------------------------------------
# Global routing keeps GRT_LAYER_RESERVE of every layer's tracks in reserve in
# place of the kit's 25%. At 25% the router stopped on edges over the SRAM
# columns and beside the tiles that still had free tracks, and detailed routing
# closed such layouts clean in as many rounds at 10% (R017).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_RESERVE)

# A level whose upper layers carry long straight routes and few pins may keep a
# smaller reserve there (GRT_UPPER_LAYERS, GRT_UPPER_RESERVE).
if {[info exists ::env(GRT_UPPER_LAYERS)] && $::env(GRT_UPPER_LAYERS) ne ""} {
    set_global_routing_layer_adjustment $::env(GRT_UPPER_LAYERS) $::env(GRT_UPPER_RESERVE)
}

# A route that ends without overflow writes no congestion report, so those of
# an earlier run go.
file delete {*}[glob -nocomplain -directory $::env(REPORTS_DIR) congestion*.rpt]
