# ---------------------------------------------------------------------------
# check_supply.tcl: every supply pin connected, grid joined
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
global_connect

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 20} {
                puts "check_supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "check_supply: $open_pins supply pins left unconnected by global_connect"
}

# Before placement the grid is judged without the cells. check_power_grid
# stops the run itself on a shape that is not joined.
set grid_options {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set grid_options -floorplanning
        break
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] {*}$grid_options
    }
}
puts "check_supply: every supply pin connected, grids joined"
