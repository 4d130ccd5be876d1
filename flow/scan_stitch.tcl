# ---------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placed location
# ---------------------------------------------------------------------------
# SCAN_CHAINS lists CLOCK:FIRST-LAST, the scan_in and scan_out bits of the
# flops of each clock port. Every bit carries a chain, so no port is left tied
# off, and a clock whose chains exceed SCAN_MAX_FLOPS gets a warning.
set block       [ord::get_db_block]
set micron      [expr {double([$block getDbUnitsPerMicron])}]
set max_flops   $::env(SCAN_MAX_FLOPS)
set start_edge  $::env(SCAN_START_EDGE)
set lane_height 2.16

# Clock port behind a clock pin, through gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Port net, made if the netlist left the port open
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Drivers of a net that now drives nothing, back to the tie cell
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Flop order in one chain: lanes of about lane_height across its band, walked
# back and forth from the start edge, an even number so the chain comes back.
proc lane_order {entries start_edge lane_height} {
    set y_low  [lindex [lsort -real -index 2 $entries] 0 2]
    set y_high [lindex [lsort -real -index 2 $entries] end 2]
    set lanes [expr {2 * max(1, round(($y_high - $y_low) / (2.0 * $lane_height)))}]
    set step  [expr {max(1e-3, ($y_high - $y_low) / $lanes)}]
    set ordered {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members {}
        foreach entry $entries {
            set index [expr {min($lanes - 1, int(([lindex $entry 2] - $y_low) / $step))}]
            if {$index == $lane} {
                lappend members $entry
            }
        }
        set inward [expr {($lane % 2 == 0) == ($start_edge eq "west")}]
        set members [lsort -real -index 1 [expr {$inward ? "-increasing" : "-decreasing"}] $members]
        lappend ordered {*}$members
    }
    lmap entry $ordered { lindex $entry 0 }
}

# A synchronizer's first stage goes just ahead of its second, so its only new
# load is the flop it already drives, and no chain ends on it.
proc keep_synchronizers {chain} {
    foreach inst $chain {
        set name [$inst getName]
        if {![string match *meta_q* $name]} {
            continue
        }
        set chain [lsearch -all -inline -not -exact $chain $inst]
        set partner [string map {meta_q sync_q} [lindex [split $name \$] 0]]
        set place -1
        for {set index 0} {$index < [llength $chain]} {incr index} {
            if {[lindex [split [[lindex $chain $index] getName] \$] 0] eq $partner} {
                set place $index
            }
        }
        if {$place < 0} {
            set place [expr {[llength $chain] - 1}]
        }
        set chain [linsert $chain $place $inst]
    }
    return $chain
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

set planned {}
foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock bits
    lassign [split $bits -] first last
    if {$last eq ""} {
        set last $first
    }
    dict set planned $clock [list $first $last]
}
foreach clock [dict keys $domains] {
    if {![dict exists $planned $clock]} {
        error "scan_stitch: [llength [dict get $domains $clock]] flops on clock '$clock' have no chain"
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set stitched 0
dict for {clock bits} $planned {
    lassign $bits first last
    set flops  [dict get $domains $clock]
    set count  [llength $flops]
    set needed [expr {($count + $max_flops - 1) / $max_flops}]
    set chains [expr {min($count, $last - $first + 1)}]

    set entries {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend entries [list $inst \
            [expr {([$box xMin] + [$box dx] / 2.0) / $micron}] \
            [expr {([$box yMin] + [$box dy] / 2.0) / $micron}]]
    }
    set entries [lsort -real -index 2 $entries]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from  [expr {$chain * $count / $chains}]
        set to    [expr {($chain + 1) * $count / $chains - 1}]
        set order [keep_synchronizers [lane_order [lrange $entries $from $to] $start_edge $lane_height]]
        set bit   [expr {$first + $chain}]

        set previous [port_net scan_in\[$bit\]]
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_${bit}_[incr stitched]"]
                $output connect $previous
            }
        }

        # The tied-off output loses its tie and takes the last flop's net.
        set scan_output [$block findBTerm scan_out\[$bit\]]
        set old_net [$scan_output getNet]
        $scan_output disconnect
        remove_dead_drivers $old_net
        $scan_output connect $previous
        lappend lengths [llength $order]
    }

    puts [format "Scan stitch: %s has %d flops and needs %d chains of at most %d; %d chains on scan_in\[%d:%d\], lengths %s" \
        $clock $count $needed $max_flops $chains [expr {$first + $chains - 1}] $first [lsort -unique -integer $lengths]]
    if {$needed > $chains} {
        utl::warn FLW 1 "scan_stitch: $clock needs $needed chains, its scan ports allow $chains"
    }
}
