# ---------------------------------------------------------------------------
# scan_swap.tcl: scan twins for flops, scan_en on clock gates
# ---------------------------------------------------------------------------
# Each flop keeps its name and nets. SE goes to scan_en, and SI listens to D
# until the chains are stitched, so scan_en changes nothing before then.
# Reset synchronizer flops (DFFASRHQN) have no twin and stay off the chains.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        if {[dict exists $nets $pin]} {
            [$scan_flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "Scan swap: $swapped flops"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Synthesis ties SE of the gates it infers low. Shift must clock every flop,
# so SE moves to scan_en, and a tie cell left without a load goes.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    if {$old_net ne "NULL"} {
        $test_enable disconnect
        set loads 0
        set tie_cells {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend tie_cells [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength $tie_cells] && [llength [$old_net getBTerms]] == 0} {
            foreach tie $tie_cells {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old_net
        }
    }
    $test_enable connect $scan_enable
    incr opened
}
puts "Scan swap: SE of $opened clock gates on scan_en"

# Constraints on the old flops' pins went with them, so the mode's SDC is read
# again, and checked on the way.
source [file join [file dirname [info script]] check_constraints.tcl]
