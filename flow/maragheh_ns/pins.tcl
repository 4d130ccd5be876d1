# ---------------------------------------------------------------------------
# pins.tcl: top-level pins by interface and edge
# ---------------------------------------------------------------------------
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set width  [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set notch_x [expr {0.75 * $width}]
set notch_y [expr {0.8 * $height}]
set margin 4.0

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# ---------------------------------------------------------------------------
# South edge: memory ports and clk
# ---------------------------------------------------------------------------
# Ports 0 and 2 sit under their tiles at the corners; ports 1 and 3, whose
# buses come down the spine, take the middle. clk enters at the spine's foot.
set quarter [expr {($width - 2 * $margin) / 4}]
set clk_room 4.0
set start $margin
foreach port {mem0_* mem1_* mem3_* mem2_*} {
    set end [expr {$start + $quarter}]
    set from $start
    set to   $end
    if {$port eq "mem1_*"} {
        set to [expr {$end - $clk_room}]
    }
    if {$port eq "mem3_*"} {
        set from [expr {$start + $clk_room}]
    }
    set_io_pin_constraint -pin_names [ports $port] -region [format "bottom:%.2f-%.2f" $from $to]
    set start $end
}
set middle [expr {$margin + 2 * $quarter}]
set_io_pin_constraint -pin_names clk -region [format "bottom:%.2f-%.2f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# ---------------------------------------------------------------------------
# West edge: register bus, seed stream, resets and test
# ---------------------------------------------------------------------------
# Beside a tile the top has no horizontal layer, so the west pins stay above
# the north tiles, in the strip that holds the APB block and the seed dealer.
# From the north down: APB with its clock and reset, the seed stream, rst_n,
# then the test pins, whose chains run east to the tiles' spine-facing edges.
set tiles_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tiles_top [expr {max($tiles_top, [[$inst getBBox] yMax] / $micron)}]
    }
}
set west_groups [list \
    [concat [ports apb_*] pclk presetn] \
    [concat [ports seed_*] rst_n] \
    [ports scan_*]]
set total 0
foreach names $west_groups {
    incr total [llength $names]
}
set top [expr {$height - $margin}]
set span [expr {$height - $margin - $tiles_top - $margin}]
foreach names $west_groups {
    set bottom [expr {$top - $span * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $bottom $top]
    set top $bottom
}

# ---------------------------------------------------------------------------
# Notch wall: sample stream
# ---------------------------------------------------------------------------
# The record packer sits between the spine and the notch, so the stream's pins
# line the notch's west wall, alternating on M4 and M6 at 0.192 um each. The
# notch floor lies a few um above tile 3, and the top has no horizontal layer
# over a tile, so pins there could only reach the packer through that gap:
# global routing overflowed it 3.5 times over (R011). Region constraints name
# only the outer edges, so these are placed here.
# The floorplan models the notch as an obstruction on every layer, and the
# router takes it for metal of another net as wide as the notch: a pin that
# ends on the wall shorts to it and breaks the end-of-line rule (R011, 1,030
# markers). At the pins the notch holds only the neighbour's wires that land
# on them, so there the obstruction on M4 and M6 steps back from the wall by
# the spacing that the router keeps from it (72 nm, wide metal), and the pins
# end on the wall. Elsewhere, and on every other layer, the notch keeps the
# block's wires 72 nm from the wall.
set sample [ports sample_*]
set pitch  0.192
set length 0.192
set clear  0.072
set floor  [expr {$notch_y + $margin}]
set m4_y   [expr {0.012 + 0.048 * ceil(($floor - 0.012) / 0.048)}]
set m6_y   [expr {0.016 + 0.064 * ceil(($m4_y + $pitch / 2 - 0.016) / 0.064)}]
set room   [expr {2 * int(($height - $margin - $m6_y) / $pitch)}]
if {[llength $sample] > $room} {
    error "pins: [llength $sample] sample pins, room for $room on the notch wall"
}
set index 0
set windows {M4 {} M6 {}}
foreach name $sample {
    if {$index % 2} {
        lassign {M6 0.032} layer width
        set y [expr {$m6_y + ($index / 2) * $pitch}]
    } else {
        lassign {M4 0.024} layer width
        set y [expr {$m4_y + ($index / 2) * $pitch}]
    }
    place_pin -pin_name $name -layer $layer -pin_size [list $length $width] \
        -location [list [expr {$notch_x - $length / 2}] $y]
    dict lappend windows $layer [list [expr {round(($y - $width / 2 - $clear) * $micron)}] \
                                      [expr {round(($y + $width / 2 + $clear) * $micron)}]]
    incr index
}

# Notch model at the pins
# The notch steps back only in a window about each pin, its own track and the
# spacing above and below. Stepped back over the whole band, it let the router
# run other wires up to the wall between the pins, where sign-off's routing
# check found them too close to the notch (R017).
set wall [expr {round($notch_x * $micron)}]
set step [expr {round($clear * $micron)}]
set pieces 0
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    set name  [$layer getName]
    if {$name ni {M4 M6} || [$box xMin] != $wall} {
        continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set cuts [lsort -integer -index 0 [dict get $windows $name]]
    if {$y0 > [lindex $cuts 0 0] || $y1 < [lindex $cuts end 1]} {
        error "pins: the notch obstruction on $name does not span the pin band"
    }
    odb::dbObstruction_destroy $obstruction
    set from $y0
    foreach cut $cuts {
        lassign $cut low high
        odb::dbObstruction_create $block $layer $x0 $from $x1 $low
        odb::dbObstruction_create $block $layer [expr {$x0 + $step}] $low $x1 $high
        set from $high
        incr pieces 2
    }
    odb::dbObstruction_create $block $layer $x0 $from $x1 $y1
    incr pieces
}
if {$pieces != 2 * [llength $sample] + 2} {
    error "pins: $pieces notch pieces on M4 and M6, [expr {2 * [llength $sample] + 2}] expected"
}
puts [format "pins: %d sample pins on the notch wall at x = %.3f um; the notch on M4 and M6 clear of the wall by %.3f um about each pin" \
    [llength $sample] $notch_x $clear]
