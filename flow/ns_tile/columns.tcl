# ---------------------------------------------------------------------------
# columns.tcl: SRAM column arrangement of the tile
# ---------------------------------------------------------------------------
# Every SRAM has its pins on its west edge (M4) in R0. Columns go west to east,
# each one macro or a stack of two from the south edge up. An MY column faces
# east and the R0 column after it faces west, so each pair shares one logic
# channel; the last column faces the main logic and the spine-facing edge. The
# 42 um macros stand alone and the shorter ones in pairs, so no column is taller
# than 68 um and the tile's height is left to the top level's fit.
#
# Each pair holds the macros of one unit (row-pointer cache, dedup banks,
# prefetch banks), so their buses stay inside one channel. With the prefetch
# banks facing apart, their read data crossed two columns on M6 alone and
# global routing overflowed.
set tile_columns {
    {MY fakeram_256x64     0 1}
    {R0 fakeram7_256x32    0 1}
    {MY fakeram7_256x34    0 1}
    {R0 fakeram7_256x34    1 1}
    {MY fakeregfile_128x64 0 2}
    {R0 fakeregfile_128x64 2 2}
    {MY fakeregfile_64x64  0 2}
}

# Macros stand on rows (0.27 um) and their pins on M4 tracks (0.048 um).
set macro_step_y 2.16
set macro_step_x 0.432
set back_gap     0.864
set core_margin  2.16

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Instances of one master, sorted by name, so bank 0 comes first.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -index 0 -dictionary $found] { lindex $entry 1 }
}

# {instance ...} of a column, south first: master, first index, count, ...
proc column_macros {column} {
    set stack {}
    foreach {master first count} [lrange $column 1 end] {
        lappend stack {*}[lrange [macros_of $master] $first [expr {$first + $count - 1}]]
    }
    return $stack
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
