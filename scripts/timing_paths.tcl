# ---------------------------------------------------------------------------
# timing_paths.tcl: every failing setup path of one mode and corner
# ---------------------------------------------------------------------------
# Tiles as cells
# sta_load.tcl reads the tiles flat or not at all. For the top alone, the
# folder in PATHS_TILE_VIEWS gives the tiles' timing views, read just ahead of
# the link, after the kit's cells have set the units.
set tile_views [expr {[info exists ::env(PATHS_TILE_VIEWS)] ? $::env(PATHS_TILE_VIEWS) : ""}]
if {$tile_views ne ""} {
    set tile_lib [file join [file normalize $tile_views] \
        ns_tile_[dict get {SS WC TT TC FF BC} $::env(STA_CORNER)].lib]
    rename link_design link_design_cells
    proc link_design {args} {
        if {![file readable $::tile_lib]} { error "cannot read $::tile_lib" }
        read_liberty $::tile_lib
        uplevel 1 [list link_design_cells {*}$args]
    }
}

source [file join [file dirname [info script]] sta_load.tcl]

if {[catch {

if {$tile_views ne ""} { fact tile_views $tile_lib }
fact period [get_property [get_clocks clk] period]

# ---------------------------------------------------------------------------
# Failing endpoints
# ---------------------------------------------------------------------------
# One path per endpoint, the worst, down to PATHS_SLACK_MAX. The count lets
# the reader check that it parsed every path of the report.
set limit [setting PATHS_SLACK_MAX 0]
set most  [setting PATHS_MAX 200000]
fact slack_max $limit

with_output_to_variable worst { report_worst_slack -max -digits 3 }
with_output_to_variable total { report_tns -max -digits 3 }
fact setup_slack [number $worst]
fact setup_tns [number $total]

set ends [find_timing_paths -path_delay max -group_path_count $most -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
fact paths [llength $ends]
if {[llength $ends] >= $most} { error "more than $most paths under $limit ps" }

report_checks -path_delay max -group_path_count $most -endpoint_path_count 1 -slack_max $limit \
    -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 3 \
    > [file join $run_out paths.rpt]

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------
# The worst path from each of the worst inputs and to each of the worst
# outputs, failing or not.
foreach {side objects} [list input [all_inputs -no_clocks] output [all_outputs]] {
    set option [expr {$side eq "input" ? "-from" : "-to"}]
    set port_ends [find_timing_paths -path_delay max $option $objects -group_path_count 40 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach end $port_ends {
        fact ${side}_path [number [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }
    report_checks -path_delay max $option $objects -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 3 \
        > [file join $run_out ${side}s.rpt]
}

} message]} { fail $message }
finish
