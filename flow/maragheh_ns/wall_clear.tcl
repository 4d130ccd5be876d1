# ---------------------------------------------------------------------------
# wall_clear.tcl: reroute wires that come too close to the notch wall
# ---------------------------------------------------------------------------
# Sourced before the fill cells go in (PRE_FILLCELL_TCL), on the routed and
# repaired top. The notch steps back from the wall in a window about each
# sample pin (pins.tcl), so that the pins can end on the wall. Inside such a
# window the router may also put another net's wire on a track beside the pin,
# closer to the wall than the 72 nm that sign-off's routing check keeps from
# the notch: an M4 landing pad of sample_tdata[428] ended 71 nm from it, on the
# track beside another sample pin (routing check on a trial layout). Each
# such wire is taken up and routed again with its track barred from the wall
# for as long as the reroute takes. A wire still too close stops the stage.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getBBox]
set clear  [expr {round(0.072 * $micron)}]
set wall   [expr {round(0.75 * [$die xMax])}]
set floor  [expr {round(0.8 * [$die yMax])}]

# Routed shapes of signal nets, other than a net's own pin, that end less than
# the notch spacing short of the wall: {net layer yMin yMax} each.
proc wall_offenders {block wall floor clear} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]]
                }
            }
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set x1 [$shape xMax]
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            if {$x1 <= $wall - $clear || $x1 > $wall || $y1 <= $floor - $clear} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set own 0
            foreach pin $pins {
                lassign $pin pin_layer pin_y0 pin_y1
                if {$pin_layer eq $layer && $y0 >= $pin_y0 && $y1 <= $pin_y1} {
                    set own 1
                }
            }
            if {!$own} {
                lappend found [list $net $layer $y0 $y1]
            }
        }
    }
    return $found
}

# Up to three rounds: a rerouted net may find another track beside a pin.
set tech [[ord::get_db] getTech]
for {set round 1} {$round <= 3} {incr round} {
    set offenders [wall_offenders $block $wall $floor $clear]
    puts "wall_clear: round $round, [llength $offenders] wire shapes within [expr {$clear / double($micron)}] um of the notch wall"
    if {![llength $offenders]} {
        break
    }
    set nets {}
    set bars {}
    global_route -start_incremental
    foreach offender $offenders {
        lassign $offender net layer y0 y1
        puts [format "wall_clear: %s on %s at y = %.3f um taken up" [$net getName] $layer [expr {$y0 / double($micron)}]]
        lappend bars [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$wall - 2 * $clear}] $y0 $wall $y1]
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_wall_drc.rpt -verbose 1
    foreach bar $bars {
        odb::dbObstruction_destroy $bar
    }
}
set left [wall_offenders $block $wall $floor $clear]
if {[llength $left]} {
    error "wall_clear: [llength $left] wire shapes still within the notch spacing of the wall after three rounds"
}
