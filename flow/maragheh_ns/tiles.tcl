# ---------------------------------------------------------------------------
# tiles.tcl: four tiles about the spine, and the south strip
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] plan.tcl]

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set left   [expr {[$core xMin] / $micron}]
set right  [expr {[$core xMax] / $micron}]
set bottom [expr {[$core yMin] / $micron}]

set tile [[ord::get_db] findMaster ns_tile]
set tile_width  [expr {[$tile getWidth] / $micron}]
set tile_height [expr {[$tile getHeight] / $micron}]

set strip [strip_height [expr {$right - $left}]]
lassign [tile_rows $bottom $strip $tile_height] south north

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# West column in R0 and east column in MY: every tile's pins face the spine,
# with the memory port toward the south strip.
set east [expr {$right - $tile_width}]
foreach {name x y orientation} [list \
        u_tile0 $left $south R0 \
        u_tile1 $left $north R0 \
        u_tile2 $east $south MY \
        u_tile3 $east $north MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# South strip
# ---------------------------------------------------------------------------
# Each memory port's skid buffers stay in the quarter of the strip above its
# pins, in the order of pins.tcl: ports 0, 1, 3 and 2 from the west.
set quarter [expr {($right - $left) / 4}]
set slot 0
foreach port {0 1 3 2} {
    set x0 [expr {$left + $slot * $quarter}]
    set region [odb::dbRegion_create $block south_strip_$port]
    odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round(($x0 + $quarter) * $micron)}] [expr {round(($bottom + $strip) * $micron)}]
    foreach inst [$block getInsts] {
        if {[string match "gen_mem\\\[$port\\\].*" [$inst getName]]} {
            $region addInst $inst
        }
    }
    incr slot
}
puts [format "South strip: %.2f um high, tiles at y %.2f and %.2f um" $strip $south $north]
