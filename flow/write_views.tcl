# ---------------------------------------------------------------------------
# write_views.tcl: block abstract and one corner's timing view
# ---------------------------------------------------------------------------
# Each corner is written in a session that loads that corner alone. With
# several loaded, the fast view took the slow clock-to-output.
set corner  $::env(VIEW_CORNER)
set stage   $::env(VIEW_STAGE)
set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
}
read_db $results/$stage.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# They are in place before the constraints, which pick the reference register
# of the port budgets from the clock arrivals.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The driving cells are left out, or every arc of the view would carry the
# clock port's driver into the top's timing. Behind a built tree the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
set channel [open $::env(VIEW_SDC)]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $view_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model $results/${design}_$corner.lib

# Mean register arrival of each clock
# The view gives only the shortest and longest clock path into the block. The
# top aligns the blocks' registers with its own on this mean.
if {$::clock_tree_built} {
    set channel [open $results/${design}_$corner.clock w]
    foreach clock [all_clocks] {
        puts $channel [format "%s %.3f" [get_property $clock name] [mean_clock_arrival [get_property $clock name]]]
    }
    close $channel
}
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef

    # Notch
    # The bloated obstructions cover the whole bounding box, the notch of a
    # polygonal outline too, where the floorplan left obstructions of its
    # own. Each full-box rectangle is cut around them, so that a neighbour
    # can be placed and routed in the notch.
    set block  [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die    [$block getDieArea]
    set width  [expr {[$die dx] / $micron}]
    set height [expr {[$die dy] / $micron}]
    # In the sample pins' band the notch steps back from the wall on the pin
    # layers, so the notch is the box around all pieces.
    set notches {}
    set pieces [$block getObstructions]
    if {[llength $pieces]} {
        set box [[lindex $pieces 0] getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach obstruction $pieces {
            set box [$obstruction getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        if {$x1 != [$die xMax] || $y1 != [$die yMax]} {
            error "write_views: obstructions end at ($x1, $y1), not in the die's north-east corner"
        }
        set notches [list [list [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}]]]
        puts "write_views: [llength $pieces] obstructions, notch [lindex $notches 0]"
    }
    if {[llength $notches]} {
        lassign [lindex $notches 0] x0 y0 x1 y1
        set pieces {}
        if {$y0 > 0}       { lappend pieces [list 0 0 $width $y0] }
        if {$y1 < $height} { lappend pieces [list 0 $y1 $width $height] }
        if {$x0 > 0}       { lappend pieces [list 0 $y0 $x0 $y1] }
        if {$x1 < $width}  { lappend pieces [list $x1 $y0 $width $y1] }
        set full [format {^(\s*)RECT\s+0\s+0\s+%s\s+%s\s*;\s*$} [format %g $width] [format %g $height]]
        set channel [open $results/$design.lef]
        set lines [split [read $channel] "\n"]
        close $channel
        set cut 0
        set written {}
        foreach line $lines {
            if {[regexp $full $line -> indent]} {
                foreach piece $pieces {
                    lappend written [format "%sRECT  %g %g %g %g ;" $indent {*}$piece]
                }
                incr cut
            } else {
                lappend written $line
            }
        }
        if {!$cut} {
            error "write_views: no full-box obstruction in $design.lef to cut around the notch"
        }
        set channel [open $results/$design.lef w]
        puts -nonewline $channel [join $written "\n"]
        close $channel
        puts "write_views: $cut obstructions of $design.lef cut around the notch [lindex $notches 0]"
    }
}
puts "write_views: $design at $stage, corner $corner"
