# ---------------------------------------------------------------------------
# outline.tcl: tile outline from SRAM columns and cell area
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] columns.tcl]

set utilization $::env(TILE_UTILIZATION)
set channel     $::env(TILE_CHANNEL_UM)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ---------------------------------------------------------------------------
# Cell area
# ---------------------------------------------------------------------------
# Flops are counted at the size of their scan twin, which replaces them after
# the floorplan.
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [$master getName] -> edge drive vt]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Column sizes
# ---------------------------------------------------------------------------
set stack_gap    $::env(TILE_STACK_GAP_UM)
set region_width 0.0
set core_height  0.0
set blocked      0.0
set last [lindex $tile_columns end]
foreach column $tile_columns {
    set width  0.0
    set height 0.0
    foreach inst [column_macros $column] {
        set master [$inst getMaster]
        set width  [expr {max($width, [um [$master getWidth]])}]
        if {$height > 0.0} {
            set height [expr {[snap_up $height $macro_step_y] + $stack_gap}]
        }
        set height [expr {$height + [um [$master getHeight]]}]
    }
    set core_height [expr {max($core_height, $::env(TILE_FLOOR_UM) + $height)}]
    set blocked [expr {$blocked + ($width + 2 * $halo_x) * ($height + $halo_y)}]
    set region_width [expr {$region_width + $width}]
    if {$column ne $last} {
        # pins face east into a channel after MY, backs meet after R0
        set gap [expr {[lindex $column 0] eq "MY" ? $channel : $back_gap}]
        set region_width [snap_up [expr {$region_width + $gap}] $macro_step_x]
    }
}
set core_height  [snap_up $core_height $macro_step_y]
set region_width [snap_up [expr {$region_width + $halo_x}] $macro_step_x]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Cells fill the channels, the rows above short columns and the strip east of
# the columns, to the target share. The height is chosen for the top level,
# whose outline is worked out here as the top's own scripts will: the south
# strip and two tile rows on the 8.64 um step under the notch (four fifths of
# the die height), two tiles and the spine across the width, the height on
# the 10.8 um step and the width 1.4 times it. Of the heights that give the
# smallest die, the one that leaves the widest spine is taken; the columns
# set the least height.
set core_area [expr {$cell_area / $utilization + $blocked}]
set strip $::env(TILE_FIT_STRIP_UM)
set gap   $::env(TILE_FIT_GAP_UM)
set spine $::env(TILE_FIT_SPINE_UM)
set best_height $core_height
set best_top    1e9
set best_spine  0.0
# Heights go in steps of four rows (1.08 um).
for {set height $core_height} {$height < 4 * $core_height} {set height [expr {$height + 1.08}]} {
    set width [expr {[snap_up [expr {max($core_area / $height, $region_width)}] $macro_step_x] + 2 * $core_margin}]
    set tile_height [expr {$height + 2 * $core_margin}]
    set south [snap_up [expr {$core_margin + $strip}] 8.64]
    set north [snap_up [expr {$south + $tile_height + $gap}] 8.64]
    set top [snap_up [expr {max(($north + $tile_height + $core_margin) / 0.8, \
                                (2 * $width + $spine + 2 * $core_margin) / 1.4)}] 10.8]
    set room [expr {1.4 * $top - 2 * $width - 2 * $core_margin}]
    if {$top < $best_top - 1e-6 || (abs($top - $best_top) < 1e-6 && $room > $best_spine)} {
        set best_top    $top
        set best_spine  $room
        set best_height $height
    }
}
puts [format "Tile outline: the top comes to %.2f um high with a spine of %.2f um" $best_top $best_spine]
set core_height $best_height
set core_width  [snap_up [expr {max($core_area / $core_height, $region_width)}] $macro_step_x]
set logic_width [expr {$core_width - $region_width}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Tile outline: cells %.1f um2, columns %.2f um wide, logic strip %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $region_width $logic_width $core_width $core_height $die_width $die_height]
