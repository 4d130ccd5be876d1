# ---------------------------------------------------------------------------
# check_endpoints.tcl: no unconstrained endpoint or unclocked register
# ---------------------------------------------------------------------------
# Runs once the chains are stitched, when every scan port has a load. Inputs
# without a delay are allowed: the asynchronous resets are bounded by set_max_delay.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -generated_clocks]
if {!$clean} {
    report_checks -unconstrained -format end -path_delay max -group_path_count 10
    error "check_endpoints: check_setup found unconstrained or unclocked pins"
}
puts "check_endpoints: every endpoint constrained"
