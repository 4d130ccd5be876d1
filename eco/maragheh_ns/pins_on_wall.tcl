# ---------------------------------------------------------------------------
# pins_on_wall.tcl: sample stream pins onto the notch wall
# ---------------------------------------------------------------------------
read_db $::env(ECO_START)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set wall   [expr {round(0.75 * [[$block getDieArea] dx])}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each pin keeps its layer, size and track and slides east until its end
# lies on the wall.
set moved 0
set band_bottom [expr {[[$block getDieArea] yMax]}]
set band_top    0
set pin_layers  {}
foreach bterm [$block getBTerms] {
    if {![string match sample_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [expr {$x0 + $wall - $x1}] $y0 $wall $y1
            incr moved
            set band_bottom [expr {min($band_bottom, $y0)}]
            set band_top    [expr {max($band_top, $y1)}]
            if {[$layer getName] ni $pin_layers} {
                lappend pin_layers [$layer getName]
            }
        }
    }
}
puts [format "eco: %d sample pin shapes moved onto the wall at x = %.3f um, layers %s, from y = %.3f to %.3f um" \
    $moved [expr {double($wall) / $micron}] $pin_layers [expr {double($band_bottom) / $micron}] [expr {double($band_top) / $micron}]]

# Markers against the notch as release 1.0 modelled it
detailed_route -check_only -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_notch_before.rpt

# ---------------------------------------------------------------------------
# Notch model
# ---------------------------------------------------------------------------
# The floorplan models the notch as an obstruction on every layer, and the
# router takes it for metal of another net as wide as the notch: a pin that
# ends on the wall shorts to it and breaks the end-of-line rule. In the pin
# band the notch holds the neighbour's wires that land on these same pins,
# so on the pin layers the obstruction steps back from the wall there by
# the spacing that the router holds to it (72 nm, M4 and M6 to wide metal).
# Everywhere else it keeps every wire that far from the wall, as before.
set clear [expr {round(0.072 * $micron)}]
set band_bottom [expr {$band_bottom - $clear}]
set band_top    [expr {$band_top + $clear}]
set pieces 0
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ni $pin_layers || [$box xMin] != $wall} {
        continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $band_bottom
    odb::dbObstruction_create $block $layer $x0 $band_top $x1 $y1
    odb::dbObstruction_create $block $layer [expr {$x0 + $clear}] $band_bottom $x1 $band_top
    incr pieces 3
}
if {$pieces != 3 * [llength $pin_layers]} {
    error "eco: $pieces notch pieces on [llength $pin_layers] pin layers, three a layer expected"
}
puts "eco: notch on $pin_layers cut into $pieces pieces, clear of the wall by [expr {double($clear) / $micron}] um in the pin band"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Only the sample nets lost their pins' old places, so only their wires are
# routed again, each to its pin's new end.
global_route -start_incremental
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
detailed_route -check_only -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_notch_after.rpt

write_db $::env(ECO_RESULTS)/6_1_fill.odb
