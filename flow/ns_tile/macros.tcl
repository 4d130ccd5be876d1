# ---------------------------------------------------------------------------
# macros.tcl: SRAM columns placed along the tile's west edge
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] columns.tcl]

set channel $::env(TILE_CHANNEL_UM)
set floor   $::env(TILE_FLOOR_UM)
set stack_gap $::env(TILE_STACK_GAP_UM)
set core    [[ord::get_db_block] getCoreArea]
set core_x  [um [$core xMin]]
set core_y  [um [$core yMin]]

set x    $core_x
set last [lindex $tile_columns end]
foreach column $tile_columns {
    set orientation [lindex $column 0]
    set y     [expr {$core_y + $floor}]
    set width 0.0
    foreach inst [column_macros $column] {
        set master [$inst getMaster]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set width [expr {max($width, [um [$master getWidth]])}]
        set y [expr {$core_y + [snap_up [expr {$y - $core_y + [um [$master getHeight]]}] $macro_step_y] + $stack_gap}]
    }
    set x [expr {$x + $width}]
    if {$column ne $last} {
        set gap [expr {$orientation eq "MY" ? $channel : $back_gap}]
        set x [expr {$core_x + [snap_up [expr {$x - $core_x + $gap}] $macro_step_x]}]
    }
}
