# ---------------------------------------------------------------------------
# clock_arrival.tcl: insertion delay and skew by register group
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] sta_load.tcl]

if {[catch {

set clock_name [setting STA_CLOCK clk]
set report [open [file join $run_out clock_arrival.txt] w]

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e6} }

# Rising clock arrival in ps, midway between early and late as the SDC helper
# takes it. The derate on the SRAMs is the only source of a difference.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} { error "no rising arrival at [get_full_name $pin]" }
    return [expr {($early + $late) / 2.0}]
}

proc on_sram {pin} { expr {[get_property [get_cells -of_objects $pin] ref_name] in $::run_srams} }

proc net_of {pin} {
    if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} {
        return [get_nets -quiet [get_full_name $pin]]
    }
    return [get_nets -quiet -of_objects $pin]
}

proc lib_flag {cell property} {
    set lib [get_property $cell liberty_cell]
    if {$lib in {{} NULL}} { return 0 }
    return [get_property $lib $property]
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# Forward from the clock's port through buffers, inverters and clock gates.
# Each pin keeps the pin it was reached from and the number of cells passed.
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} { error "no clock $clock_name" }
set source [lindex [get_property $clock sources] 0]
set root [get_full_name $source]
set parent [dict create $root ""]
set depth [dict create $root 0]
set pins [dict create $root $source]
set queue [list $source]
while {[llength $queue]} {
    set queue [lassign $queue from]
    set from_name [get_full_name $from]
    set level [dict get $depth $from_name]
    set net [net_of $from]
    if {$net in {{} NULL}} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        set label [get_full_name $pin]
        if {[dict exists $parent $label]} continue
        dict set parent $label $from_name
        dict set depth $label $level
        dict set pins $label $pin
        if {[get_property $pin is_hierarchical]} {
            if {[get_property $pin direction] eq "input"} { lappend queue $pin }
            continue
        }
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_register_clock] || ![llength [get_property $pin clocks]]} continue
        foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set out_name [get_full_name $out]
            if {![llength [get_property $out clocks]] || [dict exists $parent $out_name]} continue
            dict set parent $out_name $label
            dict set depth $out_name [expr {$level + 1}]
            dict set pins $out_name $out
            lappend queue $out
        }
    }
}

# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------
# Port registers are found through buffers and inverters only, since every
# port has its own kept buffer and hold buffers may follow it.
proc passes {cell} { expr {[lib_flag $cell is_buffer] || [lib_flag $cell is_inverter]} }

# True when the D or Q side of a register reaches, through buffers and
# inverters: a port of the design (port), any pin of a tile (tile T), or a
# port of the tile that holds it (edge T). A written netlist names a port's
# net after the port, inside a tile too.
proc on_boundary {register mode {tile ""}} {
    set todo {}
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_name $pin] eq "D"} { lappend todo [list in $pin] }
    }
    foreach pin [get_pins -of_objects $register -filter "direction == output"] { lappend todo [list out $pin] }
    set visited {}
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item side pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {{} NULL}} continue
        set net_name [get_full_name $net]
        if {[dict exists $visited $side/$net_name]} continue
        dict set visited $side/$net_name 1
        if {[dict size $visited] > 200} { error "no end to the buffers around [get_full_name $register]" }
        switch $mode {
            port { if {[llength [get_ports -quiet -of_objects $net]]} { return 1 } }
            edge {
                set port_pin [get_pins -quiet $net_name]
                if {[llength $port_pin] && [get_property $port_pin is_hierarchical]} { return 1 }
            }
        }
        foreach other [get_pins -quiet -of_objects $net] {
            if {$other eq $pin} continue
            set label [get_full_name $other]
            if {$mode eq "tile" && [string match $tile/* $label]} { return 1 }
            if {$mode eq "edge" && ![string match $tile/* $label]} { return 1 }
            if {[get_property $other is_hierarchical]} continue
            set cell [get_cells -of_objects $other]
            if {![passes $cell]} continue
            set direction [get_property $other direction]
            if {$side eq "in" && $direction eq "output"} {
                foreach input [get_pins -of_objects $cell -filter "direction == input"] { lappend todo [list in $input] }
            } elseif {$side eq "out" && $direction eq "input"} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] { lappend todo [list out $output] }
            }
        }
    }
    return 0
}

set groups {}
set labels {}
proc add {group label value} {
    dict lappend ::groups $group $value
    dict lappend ::labels $group $label
}

set clock_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![on_sram $pin]} { lappend clock_pins $pin }
}
if {![llength $clock_pins]} { error "no register on $clock_name" }
dict for {label pin} $pins {
    if {![get_property $pin is_hierarchical] && ![get_property $pin is_port] && [get_property $pin direction] eq "input"
        && [llength [get_property $pin clocks]] && [on_sram $pin]} { lappend clock_pins $pin }
}

set register_count 0
set sram_count 0
foreach pin $clock_pins {
    set label [get_full_name $pin]
    set value [arrival $pin]
    set register [get_cells -of_objects $pin]
    set tile ""
    foreach name $run_tiles { if {[string match $name/* $label]} { set tile $name } }
    if {[on_sram $pin]} {
        add sram $label $value
        if {$tile ne ""} { add sram_$tile $label $value }
        incr sram_count
        continue
    }
    incr register_count
    if {$tile eq "" && [llength $run_tiles]} {
        add spine $label $value
        set talks 0
        foreach name $run_tiles { if {[on_boundary $register tile $name]} { set talks 1; break } }
        if {$talks} { add spine_to_tile $label $value }
        if {[on_boundary $register port]} { add spine_port $label $value }
    } elseif {$tile eq ""} {
        add tile $label $value
        if {[on_boundary $register port]} { add tile_port $label $value }
    } else {
        add tile $label $value
        add tile_$tile $label $value
        if {[on_boundary $register edge $tile]} {
            add tile_port $label $value
            add tile_port_$tile $label $value
        }
    }
}
fact registers $register_count
fact sram_clock_pins $sram_count

# A block alone: also the registers that any path from an input port ends at
# or any path to an output port starts from, however deep the logic between.
if {![llength $run_tiles]} {
    set timed {}
    foreach {side ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
        set ends [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} { error "no path $side a port" }
        foreach end $ends {
            set pin [get_property $end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
            if {[get_property $pin is_port]} continue
            set register [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -of_objects $register] {
                if {[get_property $clock_pin is_register_clock]} { dict set timed [get_full_name $clock_pin] $clock_pin }
            }
        }
    }
    dict for {label pin} $timed {
        if {![on_sram $pin]} { add tile_port_timed $label [arrival $pin] }
    }
}

proc stats {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set total [tcl::mathop::+ {*}$values]
    list $count [lindex $values 0] [expr {$total / $count}] [lindex $values end]
}

puts $report [format "clock %s from %s, mode %s, corner %s, %s" $clock_name $root $run_mode $run_corner \
    [expr {[llength $run_tiles] ? "flat with [join $run_tiles { }]" : "alone"}]]
puts $report ""
puts $report [format "%-24s %7s %9s %9s %9s %9s" group pins min_ps mean_ps max_ps skew_ps]
set order [expr {[llength $run_tiles] ? {spine spine_to_tile spine_port tile tile_port} : {tile tile_port tile_port_timed}}]
foreach tile $run_tiles { lappend order tile_$tile tile_port_$tile }
lappend order sram
foreach tile $run_tiles { lappend order sram_$tile }
foreach group $order {
    if {![dict exists $groups $group]} { error "group $group is empty" }
    lassign [stats [dict get $groups $group]] count low mean high
    puts $report [format "%-24s %7d %9.1f %9.1f %9.1f %9.1f" $group $count $low $mean $high [expr {$high - $low}]]
    fact group $group $count [format %.2f $low] [format %.2f $mean] [format %.2f $high]
}

# ---------------------------------------------------------------------------
# Path to each tile
# ---------------------------------------------------------------------------
# From the clock port to the first cell inside each tile, with the arrival at
# every cell output. The last cells before a tile pin are the delay chain of
# the tree finish.
proc tile_entry {tile} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
        set label [get_full_name $pin]
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        if {[dict exists $::parent $label]} { return $label }
    }
    error "no clock load inside $tile"
}

proc chain {label} {
    set path {}
    while {$label ne ""} {
        set pin [dict get $::pins $label]
        if {![get_property $pin is_hierarchical]} { set path [linsert $path 0 $pin] }
        set label [dict get $::parent $label]
    }
    return $path
}

# Arrival at every cell output from the port to the pin entry; returns the
# arrival at entry, the cells passed and the BUFx4 cells that end the chain.
proc print_path {title entry} {
    puts $::report ""
    puts $::report $title
    puts $::report [format "  %-44s %-24s %9s %9s" pin cell arrival_ps stage_ps]
    set previous 0.0
    set buffers 0
    set outputs 0
    foreach pin [chain $entry] {
        set label [get_full_name $pin]
        if {[get_property $pin is_port]} {
            set cell port
        } else {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
        }
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port] && $label ne $entry} continue
        set value [arrival $pin]
        puts $::report [format "  %-44s %-24s %9.1f %9.1f" $label $cell $value [expr {$value - $previous}]]
        set previous $value
        if {$cell ne "port" && $label ne $entry} {
            incr outputs
            if {[string match BUFx4_* $cell]} { incr buffers } else { set buffers 0 }
        }
    }
    return [list $previous $outputs $buffers]
}

foreach tile $run_tiles {
    lassign [print_path "path to $tile/clk" [tile_entry $tile]] value outputs buffers
    fact tile_pin $tile [format %.2f $value] $outputs $buffers
    puts $report [format "  %d cells from the port, the last %d of them BUFx4" $outputs $buffers]
}

# The register nearest its group's mean, as a sample of the tree
foreach group [expr {[llength $run_tiles] ? {spine tile} : {tile}}] {
    lassign [stats [dict get $groups $group]] count low mean high
    set nearest ""
    set best 1e9
    foreach label [dict get $labels $group] value [dict get $groups $group] {
        if {abs($value - $mean) < $best} { set best [expr {abs($value - $mean)}]; set nearest $label }
    }
    lassign [print_path "path to a $group register at the mean" $nearest] value outputs buffers
    puts $report [format "  %d cells from the port" $outputs]
}

# ---------------------------------------------------------------------------
# Tree depth
# ---------------------------------------------------------------------------
# Cells passed between the clock port and each register clock pin.
set levels {}
foreach pin $clock_pins {
    set label [get_full_name $pin]
    if {![dict exists $depth $label]} { error "$label is not on the traced tree" }
    set scope spine
    foreach name $run_tiles { if {[string match $name/* $label]} { set scope tile } }
    if {![llength $run_tiles]} { set scope tile }
    if {[on_sram $pin]} { set scope sram }
    dict incr levels "$scope [dict get $depth $label]"
}
puts $report ""
puts $report "cells from the clock port to each clock pin"
puts $report [format "  %-8s %6s %7s" group cells pins]
foreach key [lsort -dictionary [dict keys $levels]] {
    puts $report [format "  %-8s %6d %7d" {*}$key [dict get $levels $key]]
}
close $report

} message]} { fail $message }
finish
