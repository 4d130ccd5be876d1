# ---------------------------------------------------------------------------
# pins.tcl: tile pins by interface on the spine-facing edge
# ---------------------------------------------------------------------------
# All pins sit on the east edge, which faces the spine in R0 (MY tiles mirror
# it). Interfaces follow each other from the south, memory port first, each
# given a stretch of the edge in proportion to its pins. clk enters near the
# middle of the edge, between the memory port and the record stream, so that
# the tile's tree starts near its centre and the top's trunk to the north
# tiles stays short.
set interfaces {
    {mem_*}
    {clk}
    {rec_*}
    {seed_* batch_ready}
    {cfg_*}
    {rst_n scan_* idle resp_error bist_*}
}

set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set margin 2.0
set span   [expr {double([$die dy]) / $micron - 2 * $margin}]

set groups {}
set total  0
foreach patterns $interfaces {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    lappend groups [lsort -unique -dictionary $names]
    incr total [llength [lindex $groups end]]
}

set start $margin
foreach names $groups {
    set length [expr {$span * [llength $names] / $total}]
    set end    [expr {$start + $length}]
    set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $start $end]
    set start $end
}
