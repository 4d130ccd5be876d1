# ---------------------------------------------------------------------------
# clock_slew.tcl: slew at every pin of the clock trees against one limit
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] sta_load.tcl]

if {[catch {

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e6} }

proc on_sram {pin} { expr {[get_property [get_cells -of_objects $pin] ref_name] in $::run_srams} }

proc slew {pin} {
    set worst [get_property $pin slew_max]
    if {![finite $worst]} { error "no slew at [get_full_name $pin]" }
    return $worst
}

# The net on the far side of a pin. A written netlist names a port's net after
# the port, inside a tile too.
proc net_of {pin} {
    if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} {
        return [get_nets -quiet [get_full_name $pin]]
    }
    return [get_nets -quiet -of_objects $pin]
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# From each clock's source through buffers, inverters, muxes and clock gates,
# down to the register and SRAM clock pins. A cell is part of the tree where
# one of its outputs carries a clock (a clock gate's latch clock pin counts as
# a register clock pin, but its gated output goes on); a register's output
# carries none, so the walk ends at its clock pin.
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend queue $source }
}
set seen {}
set network {}
set sinks {}
while {[llength $queue]} {
    set queue [lassign $queue from]
    set net [net_of $from]
    if {$net in {{} NULL}} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        set label [get_full_name $pin]
        if {[dict exists $seen $label]} continue
        dict set seen $label 1
        if {[get_property $pin is_hierarchical]} {
            if {[get_property $pin direction] eq "input"} { lappend queue $pin }
            continue
        }
        dict set network $label $pin
        if {[get_property $pin direction] ne "input"} continue
        set onward {}
        if {[llength [get_property $pin clocks]]} {
            foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {[llength [get_property $out clocks]]} { lappend onward $out }
            }
        }
        if {![llength $onward]} {
            dict set sinks $label $pin
            continue
        }
        foreach out $onward {
            if {![dict exists $seen [get_full_name $out]]} {
                dict set seen [get_full_name $out] 1
                dict set network [get_full_name $out] $out
                lappend queue $out
            }
        }
    }
}
if {![dict size $sinks]} { error "no clock pin reached" }
# Every register clock pin that carries a clock must lie on the walk.
set registers 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} { incr unclocked; continue }
    if {![dict exists $network [get_full_name $pin]]} {
        error "register clock pin [get_full_name $pin] is not on the walked clock network"
    }
    incr registers
}
fact clock_network_pins [dict size $network]
fact clock_sinks [dict size $sinks]
fact clock_register_pins $registers
fact clock_register_pins_unclocked $unclocked

# ---------------------------------------------------------------------------
# Worst slews and the limit
# ---------------------------------------------------------------------------
# Every pin of the tree is held to one limit, at every corner and in every
# mode: the slew that the trees are built to (STA_CLOCK_SLEW, ps). The pins
# fall into three kinds: tree pins (the buffers', inverters', muxes' and clock
# gates' inputs and outputs), register clock pins and SRAM clock pins.
set limit [setting STA_CLOCK_SLEW]
if {![string is double -strict $limit] || $limit <= 0} { error "no clock slew limit (STA_CLOCK_SLEW '$limit')" }
fact clock_slew_limit $limit
foreach kind {tree register macro} { set worst($kind) {0 none} }
set over 0
dict for {label pin} $network {
    set value [slew $pin]
    if {![dict exists $sinks $label]} {
        set kind tree
    } elseif {[on_sram $pin]} {
        set kind macro
    } else {
        set kind register
    }
    if {$value > [lindex $worst($kind) 0]} { set worst($kind) [list $value $label] }
    if {$value > $limit} {
        incr over
        fact clock_pin_over [format %.3f $value] $limit $label $kind
    }
}
foreach kind {tree register macro} {
    if {[lindex $worst($kind) 1] eq "none"} { error "no $kind pin on the clock network" }
    fact clock_worst_$kind [format %.3f [lindex $worst($kind) 0]] [lindex $worst($kind) 1]
}
fact clock_pins_over $over

# ---------------------------------------------------------------------------
# Liberty and SDC limits
# ---------------------------------------------------------------------------
set sdc_limits 0
set effective [open [file join $run_out effective.sdc]]
foreach line [split [read $effective] \n] {
    if {[string match set_max_transition* $line]} { incr sdc_limits; fact sdc_limit $line }
}
close $effective
fact sdc_limits $sdc_limits

with_output_to_variable violations { report_check_types -max_slew -violators -digits 3 -no_line_splits }
set over 0
foreach line [split $violations \n] {
    if {[llength $line] < 4 || ![finite [lindex $line 1]] || ![finite [lindex $line 2]]} continue
    lassign $line label limit value
    if {![dict exists $network $label]} continue
    incr over
    fact clock_limit_over [format %.3f $value] $limit $label
}
fact clock_limit_violations $over

} message]} { fail $message }
finish
