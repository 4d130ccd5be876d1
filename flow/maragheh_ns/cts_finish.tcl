# ---------------------------------------------------------------------------
# cts_finish.tcl: tiles aligned, the common tree finish, port cells
# ---------------------------------------------------------------------------
# ---------------------------------------------------------------------------
# Tile trunk
# ---------------------------------------------------------------------------
# Each tile clock pin is fed from the clk pin by a chain of buffers of its
# own, no link longer than TILE_TRUNK_STEP_UM, up the spine to the tile's
# pin. The tiles' registers then sit at the chain's arrival plus the tile's
# own mean (written with its slow view), and the spine's registers must meet
# them there: their tree is delayed at its root, or the chains at their ends,
# whichever comes first, until both means agree at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set tile_mean ""
set channel [open $::env(TILE_CLOCK_FILE)]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "clk"} {
        set tile_mean [lindex $line 1]
    }
}
close $channel
if {$tile_mean eq ""} {
    error "cts_finish: no clk arrival in $::env(TILE_CLOCK_FILE)"
}

# Rising clk at a pin, midway between early and late at the slow corner
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts_finish: no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm connect $input
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            $iterm connect $net
        }
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

set trunk_master [[ord::get_db] findMaster $::env(TILE_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
    error "cts_finish: no cell $::env(TILE_TRUNK_BUFFER)"
}
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set port_box   [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y     [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set step       [expr {$::env(TILE_TRUNK_STEP_UM) * $micron}]

# The spine tree's own loads on the port net, before the trunk joins it
set spine_roots {}
foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend spine_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

set chains 0
foreach entry $::tile_clock_pins {
    lassign $entry tile_name net_name
    set pin_box [[[$block findInst $tile_name] findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
    set links  [expr {max(1, int(ceil($length / $step)))}]
    set rise   [expr {abs($pin_y - $port_y)}]
    set input  $port_net
    # Each buffer drives one link: up the spine from the clk pin, then across
    # to the tile's pin.
    for {set link 0} {$link < $links} {incr link} {
        set along [expr {$length * $link / $links}]
        if {$along <= $rise} {
            set x $port_x
            set y [expr {$port_y + ($pin_y > $port_y ? $along : -$along)}]
        } else {
            set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($along - $rise)}]
            set y $pin_y
        }
        set input [trunk_buffer tile_trunk_${chains}_$link $trunk_master $input $x $y]
    }
    [[$block findInst $tile_name] findITerm clk] connect $input
    puts [format "cts_finish: %s clk fed by %d trunk buffers over %.1f um" $tile_name $links [expr {$length / $micron}]]
    incr chains
}
estimate_parasitics -placement

# Spine tree against the tiles
proc tile_pins {} {
    set pins {}
    foreach entry $::tile_clock_pins {
        lappend pins [get_pins [lindex $entry 0]/clk]
    }
    return $pins
}
proc undo_buffer {inst} {
    set block [ord::get_db_block]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set input [$iterm getNet]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            set output [$iterm getNet]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
proc pin_driver {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set trim_masters {}
foreach name $::env(TILE_CLOCK_TRIM_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cts_finish: no cell $name"
    }
    lappend trim_masters $master
}
set latest 0.0
foreach pin [tile_pins] {
    set latest [expr {max($latest, [slow_arrival $pin] + $tile_mean)}]
}
set spine_mean [mean_clock_arrival clk slow]
# A buffer of TILE_TRUNK_BUFFER moves the spine by about 25 ps at the slow
# corner, so whole buffers alone left it up to half a step past the latest
# tile: 11.8 ps in R031, which every register of the top then carried. Each
# delay buffer that would take the spine past the latest tile is tried in the
# sizes of TILE_CLOCK_TRIM_CELLS too, and the size that brings the two nearest
# is kept; where none brings them nearer than they were, it is taken out.
set added 0
while {$added < 7 && $latest - $spine_mean > 0.0} {
    set gap [expr {$latest - $spine_mean}]
    insert_buffer -load_pins [get_pins $spine_roots] -buffer_cell $::env(TILE_TRUNK_BUFFER)
    estimate_parasitics -placement
    set inst [pin_driver [lindex [get_pins $spine_roots] 0]]
    set spine_mean [mean_clock_arrival clk slow]
    if {$latest - $spine_mean < 0.0} {
        set best_master [$inst getMaster]
        set best [expr {abs($latest - $spine_mean)}]
        foreach master $trim_masters {
            $inst swapMaster $master
            estimate_parasitics -placement
            set offset [expr {abs($latest - [mean_clock_arrival clk slow])}]
            if {$offset < $best} {
                set best $offset
                set best_master $master
            }
        }
        $inst swapMaster $best_master
        estimate_parasitics -placement
        if {$best >= $gap} {
            undo_buffer $inst
            estimate_parasitics -placement
            set spine_mean [mean_clock_arrival clk slow]
            break
        }
        set spine_mean [mean_clock_arrival clk slow]
    }
    set spine_roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![string match tile_trunk_* [[$iterm getInst] getName]]} {
            lappend spine_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    incr added
}
puts [format "cts_finish: spine tree delayed by %d buffers, mean %.1f ps against the latest tile's %.1f ps" \
    $added $spine_mean $latest]

# Tiles against the spine
# Each tile's pin is delayed by buffers while that brings its registers
# nearer the spine's mean. A buffer of TILE_CLOCK_BUFFER moves them by about
# 31 ps at the slow corner, so each new buffer is tried in every size of
# TILE_CLOCK_TRIM_CELLS as well and the size that brings them nearest is
# kept; where none brings them nearer than they were without it, it is taken
# out again. Whole TILE_CLOCK_BUFFER steps alone had left the south tiles
# 10.5 ps after the spine's mean at this stage (R024), and 18 to 23 ps after
# it once routed.
set ::trim_spine_mean $spine_mean
set ::trim_tile_mean  $tile_mean
proc tile_offset {pin} {
    return [expr {$::trim_spine_mean - $::trim_tile_mean - [slow_arrival $pin]}]
}
foreach pin [tile_pins] {
    set start [slow_arrival $pin]
    set added 0
    while {$added < 6} {
        set early [tile_offset $pin]
        if {$early <= 0.0} {
            break
        }
        insert_buffer -load_pins $pin -buffer_cell $::env(TILE_CLOCK_BUFFER)
        estimate_parasitics -placement
        set inst [pin_driver $pin]
        set best_master [$inst getMaster]
        set best [expr {abs([tile_offset $pin])}]
        foreach master $trim_masters {
            $inst swapMaster $master
            estimate_parasitics -placement
            set offset [expr {abs([tile_offset $pin])}]
            if {$offset < $best} {
                set best $offset
                set best_master $master
            }
        }
        $inst swapMaster $best_master
        estimate_parasitics -placement
        if {$best >= abs($early)} {
            undo_buffer $inst
            estimate_parasitics -placement
            break
        }
        incr added
    }
    set early [tile_offset $pin]
    puts [format "cts_finish: %s clk %.1f -> %.1f ps by %d buffers, registers %.1f ps ahead of the spine's %.1f ps" \
        [get_full_name $pin] $start [slow_arrival $pin] $added $early $spine_mean]
}

source [file join [file dirname [info script]] .. cts_finish.tcl]

# Port cells
# The common finish keeps each port's buffer or inverter as it is, so later
# repairs can neither size nor remove it. At the top an INVx1 there drove
# 357 ps of slew into a 320 ps limit once the wires were extracted (R011), so
# the kept cells of weaker drive take the x4 size of their kind first.
set block [ord::get_db_block]
set upsized 0
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x(p?)([0-9]+)f?(_ASAP7_75t_.*)$} $master -> kind fraction drive suffix]} {
        continue
    }
    if {$fraction eq "" && $drive >= 4} {
        continue
    }
    set stronger [[ord::get_db] findMaster "${kind}x4${suffix}"]
    if {$stronger eq "NULL"} {
        error "cts_finish: no ${kind}x4${suffix} for [$inst getName]"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $stronger
    $inst setDoNotTouch 1
    incr upsized
}
puts "cts_finish: $upsized kept port cells upsized to x4"

# Test ports free
# The SDC holds scan_en and scan_mode at one value in every mode, so the
# repairs saw no transition on their trees and left them slow: sign-off,
# which measures every net's slew, read 465 ps on scan_mode at the north
# tiles (R011). Their case analysis is lifted for the layout, and the later
# stages read it so from the SDC that this stage writes.
foreach port {scan_en scan_mode} {
    unset_case_analysis [get_ports $port]
}

# With scan_mode free, rst_n reaches the gated handshake outputs through the
# synchronizers' scan bypass, which only shift mode enables. Under the
# functional bound those paths had 445 ps and missed by 27 ps in the flow
# alone, so they take the shift mode's bounds here, as sign-off times them.
set period [get_property [get_clocks clk] period]
set_max_delay [expr {$period + 555.0}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {mem*_arvalid mem*_rready}]
set_max_delay [expr {$period + 500.0}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports seed_tready]
set_max_delay [expr {$period + 390.0}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports sample_tvalid]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
