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
# From the north down: APB with its clock and reset, the seed stream, then
# rst_n and the scan pins.
set west_groups [list \
    [concat [ports apb_*] pclk presetn] \
    [ports seed_*] \
    [concat rst_n [ports scan_*]]]
set total 0
foreach names $west_groups {
    incr total [llength $names]
}
set top [expr {$height - $margin}]
set span [expr {$height - 2 * $margin}]
foreach names $west_groups {
    set bottom [expr {$top - $span * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $bottom $top]
    set top $bottom
}

# ---------------------------------------------------------------------------
# Notch edges: sample stream
# ---------------------------------------------------------------------------
# The feature-gather engine sits in the notch, so the stream's pins line its
# two inner edges, every fourth track: M5 along the notch's floor, M4 along its
# wall. Region constraints name only the outer edges, so these are placed here.
set sample [ports sample_*]
set pitch  0.192
set length 0.192
set floor_x [expr {0.012 + 0.048 * ceil(($notch_x + $margin) / 0.048)}]
set wall_y  [expr {0.012 + 0.048 * ceil(($notch_y + $margin) / 0.048)}]
set floor_count [expr {int(($width - $margin - $floor_x) / $pitch)}]
set index 0
foreach name $sample {
    if {$index < $floor_count} {
        set x [expr {$floor_x + $index * $pitch}]
        place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $length] \
            -location [list $x [expr {$notch_y - $length / 2}]]
    } else {
        set y [expr {$wall_y + ($index - $floor_count) * $pitch}]
        place_pin -pin_name $name -layer M4 -pin_size [list $length 0.024] \
            -location [list [expr {$notch_x - $length / 2}] $y]
    }
    incr index
}
