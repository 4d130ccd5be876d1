# ---------------------------------------------------------------------------
# outline.tcl: notched top outline from the tile size
# ---------------------------------------------------------------------------
set aspect     $::env(TOP_ASPECT)
set spine_min  $::env(TOP_SPINE_MIN_UM)
set margin     2.16

source [file join [file dirname [info script]] plan.tcl]

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------------------
# Tile size
# ---------------------------------------------------------------------------
set tile [[ord::get_db] findMaster ns_tile]
set tile_width  [expr {[$tile getWidth] / $micron}]
set tile_height [expr {[$tile getHeight] / $micron}]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
# The east column (strip and two tiles) must fit under the notch, which takes
# the top fifth, and the width must hold both columns and the spine. The height
# is a multiple of 10.8 um and the width exactly 1.4 times it, so the notch
# floor stays on 2.16 um and the notch wall on the 0.054 um site grid.
set step_y [expr {5 * 2.16}]
set strip_height 4.32
for {set round 0} {$round < 3} {incr round} {
    lassign [tile_rows $margin $strip_height $tile_height] south north
    set height [expr {max(($north + $tile_height + $margin) / 0.8, \
                          (2 * $tile_width + $spine_min + 2 * $margin) / $aspect)}]
    set height [snap_up $height $step_y]
    set width  [expr {round($aspect * $height * 1000) / 1000.0}]
    set strip_height [strip_height [expr {$width - 2 * $margin}]]
}
set notch_x [expr {0.75 * $width}]
set notch_y [expr {0.8 * $height}]

set ::env(DIE_AREA) [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set ::env(CORE_AREA) [list $margin $margin \
    [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]

puts [format "Top outline: tile %.2f x %.2f um, strip %.2f um, die %.2f x %.2f um, notch %.2f x %.2f um" \
    $tile_width $tile_height $strip_height $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
