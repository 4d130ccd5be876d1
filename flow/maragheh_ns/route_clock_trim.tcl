# ---------------------------------------------------------------------------
# route_clock_trim.tcl: leaf clock drivers sized on the routed wires
# ---------------------------------------------------------------------------
# Sourced on the routed top before its routed repair. The tree is balanced on
# estimated wires, and the routed wires moved single leaves by up to 9 ps
# against the mean arrival at SS (R032 layout 2, spine registers: routed
# against estimated offsets from -7.7 to +9.3 ps, 2.5 ps standard deviation).
# The port budgets count from the mean arrival, and the release 1.3 target
# holds port registers within 14.8 ps of it; that layout had a leaf of 29
# configuration registers 14.6 ps early and one of two read-address skid
# registers 14.8 ps late.
#
# Each leaf driver (a buffer of ROUTED_CLOCK_TRIM_CELLS) whose registers lie
# more than ROUTED_CLOCK_BOUND (ps) from the mean arrival at the slow corner
# is tried in every size of that list, on the extracted wires, and the size
# that brings its farthest register nearest the mean is kept, if it keeps
# CLOCK_MAX_SLEW at the driver's input and at its loads. The changed cells
# are legalized and their nets routed again; the routed repair that follows
# extracts anew.
set block [ord::get_db_block]
set bound [expr {double($::env(ROUTED_CLOCK_BOUND))}]
set slew_limit [expr {double($::env(CLOCK_MAX_SLEW))}]
set trim_masters {}
foreach name $::env(ROUTED_CLOCK_TRIM_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "route_clock_trim: no cell $name"
    }
    lappend trim_masters $master
}

set ::clock_tree_built 1
# The routed wires, extracted and read back for timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set trim_spef [file join $::env(RESULTS_DIR) route_clock_trim.spef]
write_spef $trim_spef
read_spef $trim_spef

# Rising clk at a register clock pin at the slow corner (ps), midway between
# early and late, as the SDC's helper takes it for the mean
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "route_clock_trim: no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc leaf_offsets {cell mean} {
    set offsets {}
    foreach pin [dict get $::trim_leaves $cell] {
        lappend offsets [expr {[slow_arrival $pin] - $mean}]
    }
    return $offsets
}

proc worst_offset {offsets} {
    set worst 0.0
    foreach offset $offsets {
        set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
}

# Slew at the driver's input and at its loads (ps)
proc driver_slew {cell} {
    set worst 0.0
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pins {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    }
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# The registers of clk and their mean at the slow corner, taken as the port
# budgets of the SDC take them: rising-edge registers, without macros and
# clock gates
set ::trim_registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
    }
    dict set ::trim_registers [get_full_name $pin] [slow_arrival $pin]
}
if {![dict size $::trim_registers]} {
    error "route_clock_trim: no registers of clk"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $::trim_registers]] / [dict size $::trim_registers]}]

# Register clock pins by the cell that drives their net
set ::trim_leaves {}
set ::trim_cells {}
dict for {name time} $::trim_registers {
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "route_clock_trim: [llength $driver] drivers on the clock net of $name"
    }
    set cell [get_cells -of_objects $driver]
    set key [get_full_name $cell]
    dict set ::trim_cells $key $cell
    dict lappend ::trim_leaves $cell $pin
}
set drivers $::trim_cells
puts [format "route_clock_trim: %d registers on %d drivers, mean %.1f ps" \
    [dict size $::trim_registers] [dict size $drivers] $mean]

set trim_names [lmap master $trim_masters { $master getName }]
set resized 0
dict for {name cell} $::trim_cells {
    set start_master [get_property $cell ref_name]
    if {$start_master ni $trim_names} {
        continue
    }
    set start [worst_offset [leaf_offsets $cell $mean]]
    if {$start <= $bound} {
        continue
    }
    set best $start
    set best_master $start_master
    foreach master $trim_names {
        replace_cell $cell $master
        set worst [worst_offset [leaf_offsets $cell $mean]]
        if {$worst < $best && [driver_slew $cell] <= $slew_limit} {
            set best $worst
            set best_master $master
        }
    }
    replace_cell $cell $best_master
    puts [format "route_clock_trim: %s %s -> %s, farthest register %.1f -> %.1f ps from the mean" \
        $name $start_master $best_master $start $best]
    if {$best_master ne $start_master} {
        incr resized
    }
}
puts "route_clock_trim: $resized leaf drivers resized"

if {$resized} {
    detailed_placement
    check_placement -verbose
    detailed_route {*}$::all_args
}
