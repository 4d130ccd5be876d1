# ---------------------------------------------------------------------------
# cts_prepare.tcl: clock wire values, slew aim, tile clock pins off
# ---------------------------------------------------------------------------
# Clock wires
# The platform estimates clock wires at about 51 ohm/um. The tree is routed on
# the upper layers, so it is estimated as CLOCK_WIRE_LAYER.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock slew
set_max_transition $::env(CLOCK_MAX_SLEW) -clock_path [all_clocks]

# Clock gates
# As in the tile, every gate is given CLOCK_GATE_CELL, which drives its few
# registers within the slew aim without a buffer below it.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "cts_prepare: no cell $::env(CLOCK_GATE_CELL)"
}
set sized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr sized
    }
}
puts "cts_prepare: $sized clock gates sized to $::env(CLOCK_GATE_CELL)"

# Tile clock pins
# The tree builder would reach a tile's clock pin through the spine's upper
# levels and balance the spine's registers against the view's longest clock
# path, 14 levels deep in release 1.1 (R016). The tile pins are taken off here,
# the spine's tree is built alone, and cts_finish.tcl feeds the tiles from the
# clock pin by a trunk of their own.
set ::macro_clock_pins {}
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts_prepare: [$inst getName] has no connected clk pin"
    }
    lappend ::tile_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
if {[llength $::tile_clock_pins] != 4} {
    error "cts_prepare: [llength $::tile_clock_pins] tile clock pins, four expected"
}
puts "cts_prepare: [llength $::tile_clock_pins] tile clock pins taken off the tree"
