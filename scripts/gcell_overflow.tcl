# ---------------------------------------------------------------------------
# gcell_overflow.tcl: per-layer overflow of the saved gcell grid
# ---------------------------------------------------------------------------
# Writes one line per gcell and layer whose usage exceeds its capacity, in
# microns: layer direction x0 y0 x1 y1 capacity usage.
proc write_gcell_overflow {file_name} {
    set block  [ord::get_db_block]
    set grid   [$block getGCellGrid]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die    [$block getDieArea]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set nx [expr {[llength $xs] - 1}]
    set ny [expr {[llength $ys] - 1}]

    set out [open $file_name w]
    puts $out "# grid $nx x $ny"
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
            continue
        }
        set name [$layer getName]
        set direction [$layer getDirection]
        set total_capacity 0
        set total_usage 0
        set total_over 0
        set edges 0
        for {set i 0} {$i < $nx} {incr i} {
            set x0 [lindex $xs $i]
            set x1 [lindex $xs [expr {$i + 1}]]
            for {set j 0} {$j < $ny} {incr j} {
                set capacity [$grid getCapacity $layer $i $j]
                set usage    [$grid getUsage $layer $i $j]
                set total_capacity [expr {$total_capacity + $capacity}]
                set total_usage    [expr {$total_usage + $usage}]
                if {$usage > $capacity} {
                    set over [expr {$usage - $capacity}]
                    set total_over [expr {$total_over + $over}]
                    incr edges
                    puts $out [format "%s %s %.3f %.3f %.3f %.3f %g %g" $name $direction \
                        [expr {$x0 / $micron}] [expr {[lindex $ys $j] / $micron}] \
                        [expr {$x1 / $micron}] [expr {[lindex $ys [expr {$j + 1}]] / $micron}] $capacity $usage]
                }
            }
        }
        puts $out [format "# layer %s %s capacity %g usage %g overflow %g edges %d" \
            $name $direction $total_capacity $total_usage $total_over $edges]
    }
    close $out
}
