# ---------------------------------------------------------------------------
# check_macros.tcl: macros fixed, inside the core, apart
# ---------------------------------------------------------------------------
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set die    [$block getDieAreaPolygon]
set faults {}

# Point inside or on a rectilinear outline
proc inside_outline {points x y} {
    set crossings 0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x1 y1
        lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
        if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
            return 1
        }
        if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
            return 1
        }
        if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
            incr crossings
        }
    }
    expr {$crossings % 2}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ---------------------------------------------------------------------------
# Each macro
# ---------------------------------------------------------------------------
set outline [$die getPoints]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
        if {![inside_outline $outline $x $y]} {
            lappend faults "$name lies outside the die outline"
            break
        }
    }
}

# ---------------------------------------------------------------------------
# Pairs
# ---------------------------------------------------------------------------
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}

foreach fault $faults {
    puts "check_macros: $fault"
}
if {[llength $faults]} {
    error "check_macros: [llength $faults] illegal macros"
}
puts "check_macros: [llength $macros] macros fixed inside the core, none overlapping"
