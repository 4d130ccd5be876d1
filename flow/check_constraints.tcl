# ---------------------------------------------------------------------------
# check_constraints.tcl: flow SDC read back, every lookup must match
# ---------------------------------------------------------------------------
# Any warning while the SDC is read (an object that is not found, a command
# left with an empty list) stops the run.
tee -variable sdc_log -quiet [list read_sdc $::env(FLOW_SDC)]
puts -nonewline $sdc_log

set sdc_warnings [regexp -all -line -inline {^.*(?:WARNING|Warning).*$} $sdc_log]
if {[llength $sdc_warnings]} {
    error "check_constraints: [llength $sdc_warnings] warnings reading $::env(FLOW_SDC)"
}
puts "check_constraints: $::env(FLOW_SDC) read with no warning"
