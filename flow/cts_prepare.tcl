# ---------------------------------------------------------------------------
# cts_prepare.tcl: clock wires, slew aim, gates, macro clocks off
# ---------------------------------------------------------------------------
# Clock wires
# The platform estimates clock wires at about 51 ohm/um. The tree is routed on
# the upper layers, so it is estimated as CLOCK_WIRE_LAYER.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock slew
set_max_transition $::env(CLOCK_MAX_SLEW) -clock_path [all_clocks]

# Clock gates
# Synthesis maps every enable to ICGx1, which takes 46 ps to drive 2.9 fF at
# the slow corner, so the tree builder hung a buffer under each of the 2,259
# gates of 3 to 6 registers. Each gate is given CLOCK_GATE_CELL here, which
# drives a small gate's registers within the slew aim by itself; since gates
# take up to 32 registers (tools/synth.tcl), the tree builder puts a subtree
# below the larger ones.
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

# Macro clock pins
# The tree builder gives macros a tree of their own, which reaches them well
# ahead of the registers. Their clock pins are taken off the source net here,
# and cts_finish.tcl hangs them on the register tree once it is built.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            continue
        }
        set net [$port getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
            }
        }
    }
}

foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"
