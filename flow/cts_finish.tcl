# ---------------------------------------------------------------------------
# cts_finish.tcl: macros and scan on the tree, budgets, repair
# ---------------------------------------------------------------------------
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Liberty facts by master and pin
proc lib_fact {master pin property} {
    set key $master/$pin/$property
    if {![info exists ::lib_facts($key)]} {
        if {$pin eq ""} {
            set object [lindex [get_lib_cells */$master] 0]
        } else {
            set object [lindex [get_lib_pins */$master/$pin] 0]
        }
        set ::lib_facts($key) [expr {$object ne "" && [get_property $object $property]}]
    }
    return $::lib_facts($key)
}

# Leaf drivers of a tree: buffers and inverters followed from the source net,
# keeping those whose net reaches a register's clock pin without inversion.
# Clock gates end the walk, so gated branches are never chosen, and macros
# count as no registers, so a macro never hangs behind another one's driver.
proc tree_leaves {net} {
    set leaves {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[lib_fact $master [[$iterm getMTerm] getName] is_register_clock]} {
                incr registers
                continue
            }
            set inverter [lib_fact $master "" is_inverter]
            if {!$inverter && ![lib_fact $master "" is_buffer]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ $inverter}]]
                }
            }
        }
        if {$registers && !$inverted} {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
    }
    return $leaves
}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# Each macro gets a driver of its own, MACRO_CLOCK_BUFFER, fed from the input
# net of the nearest leaf driver, so its clock arrives with the registers
# around it. A leaf itself would take the macro pins' load (25 fF each) on top
# of its own cluster, and a copy of the leaf cell left their slew at 100 to
# 150 ps. No two macros share an input net, whose slew would suffer.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "cts_finish: no cell $::env(MACRO_CLOCK_BUFFER)"
}
set pins_by_macro {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend pins_by_macro [list $inst_name $net_name] $pin_name
}

set hung 0
set used_nets {}
set ::macro_drivers {}
dict for {key pin_names} $pins_by_macro {
    lassign $key inst_name net_name
    set macro  [$block findInst $inst_name]
    set leaves [tree_leaves [$block findNet $net_name]]
    if {![llength $leaves]} {
        error "cts_finish: no register tree behind $net_name for $inst_name"
    }

    set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        set leaf_input ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                set leaf_input [$iterm getNet]
            }
        }
        if {$leaf_input eq "" || [$leaf_input getName] in $used_nets} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
            set input $leaf_input
        }
    }
    if {$nearest eq ""} {
        error "cts_finish: no free leaf for $inst_name"
    }
    lappend used_nets [$input getName]

    set driver [odb::dbInst_create $block $buffer_master "macro_clock_$hung"]
    lappend ::macro_drivers [list $driver $macro]
    set output [odb::dbNet_create $block "macro_clock_${hung}_net"]
    $output setSigType CLOCK
    foreach iterm [$driver getITerms] {
        set direction [$iterm getIoType]
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {$direction eq "INPUT"} {
            $iterm connect $input
        } elseif {$direction eq "OUTPUT"} {
            $iterm connect $output
        }
    }
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $output
    }

    # Placed MACRO_CLOCK_OFFSET_UM out from the pins, away from the macro.
    # Legalized right at the halo, the driver sat at the very end of a row,
    # whose rail then fed it from one side only, and it was the worst point of
    # the tile's static drop (R017).
    set macro_box [$macro getBBox]
    set away [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set offset [expr {round($::env(MACRO_CLOCK_OFFSET_UM) * $micron)}]
    $driver setLocation [expr {$pin_x + $away * $offset}] $pin_y
    $driver setPlacementStatus PLACED
    puts [format "cts_finish: %s %s beside %s (%s), %.1f um away" \
        $inst_name [join $pin_names ,] [$nearest getName] [[$nearest getMaster] getName] [expr {$best / $micron}]]
    incr hung
}
global_connect

# ---------------------------------------------------------------------------
# Scan chains by clock branch
# ---------------------------------------------------------------------------
# Chains were stitched by location before the tree stood, so neighbours in a
# chain often hang on branches that part near the root. Each chain is walked
# again in the order of the tree, so that a flop's scan input comes from a flop
# under the same or a nearby branch. Every flop keeps the net that it feeds
# forward, so the chains keep their members, lengths and inversions. The last
# flop stays last, and a synchronizer's first stage stays just ahead of its
# second.
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set path [linsert $path 0 $driver]
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    return $path
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {[$box xMin] + [$box dx] / 2}] [expr {[$box yMin] + [$box dy] / 2}]
}

# Depth-first walk of the tree below a node, nearest branch first
proc walk_branches {node position} {
    set ordered {}
    set members [expr {[dict exists $::branch_flops $node] ? [dict get $::branch_flops $node] : {}}]
    set children [expr {[dict exists $::branch_children $node] ? [dict get $::branch_children $node] : {}}]
    set pending [concat [lmap flop $members { list flop $flop }] [lmap child $children { list node $child }]]
    while {[llength $pending]} {
        set best -1
        set best_distance 1e30
        for {set index 0} {$index < [llength $pending]} {incr index} {
            lassign [lindex $pending $index] kind item
            lassign [location $item] x y
            set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
        }
        lassign [lindex $pending $best] kind item
        set pending [lreplace $pending $best $best]
        if {$kind eq "flop"} {
            lappend ordered $item
            set position [location $item]
        } else {
            set below [walk_branches $item $position]
            if {[llength $below]} {
                lappend ordered {*}$below
                set position [location [lindex $below end]]
            }
        }
    }
    return $ordered
}

if {[info exists ::env(SCAN_TREE_ORDER)] && $::env(SCAN_TREE_ORDER)} {
    set reordered 0
    foreach port [$block getBTerms] {
        if {![string match {scan_in*} [$port getName]]} {
            continue
        }
        # Chain as it stands: each flop and the net at its scan input, which
        # repair may have reached through buffers.
        set chain {}
        set net [$port getNet]
        set seen {}
        while {1} {
            set next ""
            set frontier [list $net]
            for {set step 0} {$step < 10 && $next eq ""} {incr step} {
                set deeper {}
                foreach candidate $frontier {
                    foreach iterm [$candidate getITerms] {
                        if {[$iterm getIoType] ne "INPUT"} {
                            continue
                        }
                        set inst   [$iterm getInst]
                        set master [[$inst getMaster] getName]
                        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master] && [$inst getName] ni $seen} {
                            set next $inst
                        } elseif {[regexp {^(BUF|INV)} $master]} {
                            foreach output [$inst getITerms] {
                                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                                    lappend deeper [$output getNet]
                                }
                            }
                        }
                    }
                }
                set frontier $deeper
            }
            if {$next eq ""} {
                break
            }
            lappend seen [$next getName]
            lappend chain [list $next [[$next findITerm SI] getNet]]
            set net [[$next findITerm QN] getNet]
        }
        if {[llength $chain] < 3} {
            continue
        }
        # each flop's forward net is the scan input net of the flop after it
        set forward {}
        for {set index 0} {$index < [llength $chain] - 1} {incr index} {
            dict set forward [[lindex $chain $index 0] getName] [lindex $chain [expr {$index + 1}] 1]
        }
        set head_net [lindex $chain 0 1]
        set last [lindex $chain end 0]

        # order of the tree
        set ::branch_flops {}
        set ::branch_children {}
        set roots {}
        foreach entry [lrange $chain 0 end-1] {
            set flop [lindex $entry 0]
            set path [clock_path $flop]
            if {![llength $path]} {
                lappend roots $flop
                continue
            }
            dict lappend ::branch_flops [lindex $path end] $flop
            for {set level 1} {$level < [llength $path]} {incr level} {
                set parent [lindex $path [expr {$level - 1}]]
                set child [lindex $path $level]
                if {![dict exists $::branch_children $parent] || $child ni [dict get $::branch_children $parent]} {
                    dict lappend ::branch_children $parent $child
                }
            }
            if {[lindex $path 0] ni $roots} {
                lappend roots [lindex $path 0]
            }
        }
        set top_nodes {}
        set loose {}
        foreach item $roots {
            if {[string match SDF* [[$item getMaster] getName]]} {
                lappend loose $item
            } else {
                lappend top_nodes $item
            }
        }
        dict set ::branch_children root $top_nodes
        dict set ::branch_flops root $loose
        set order [walk_branches root [location [lindex $chain 0 0]]]

        # synchronizer stages stay in pairs
        foreach inst $order {
            set name [$inst getName]
            if {![string match *meta_q* $name]} {
                continue
            }
            set order [lsearch -all -inline -not -exact $order $inst]
            set partner [string map {meta_q sync_q} [lindex [split $name \$] 0]]
            set place [llength $order]
            for {set index 0} {$index < [llength $order]} {incr index} {
                if {[lindex [split [[lindex $order $index] getName] \$] 0] eq $partner} {
                    set place $index
                }
            }
            set order [linsert $order $place $inst]
        }
        lappend order $last
        if {[llength $order] != [llength $chain]} {
            error "cts_finish: [$port getName] has [llength $chain] flops, the new order [llength $order]"
        }

        # stitch anew
        set previous $head_net
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            if {$inst ne $last} {
                set previous [dict get $forward [$inst getName]]
            }
        }
        incr reordered
    }
    puts "cts_finish: $reordered scan chains walked in the order of the clock tree"
}

# ---------------------------------------------------------------------------
# Port budgets after the tree
# ---------------------------------------------------------------------------
# The SDC counts port delays from the registers' mean clock arrival once the
# tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Macro clock lead
# ---------------------------------------------------------------------------
# The SRAM inputs need 55 ps of hold at every corner (their 50 ps, derated
# by the SDC), while their read data leaves about 218 ps after the clock
# (240 ps derated). A macro whose inputs miss hold has its
# clock driver moved up the tree a level at a time, as long as its inputs keep
# MACRO_PIN_SLACK of setup, its read data keeps hold and the driver's input
# keeps the clock slew limit. The functional mode alone is judged here, since
# the BIST paths are not repaired yet.
proc macro_pins {macro direction} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne $direction || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        lappend pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

proc worst_slack {side args} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            return $iterm
        }
    }
    return ""
}

if {[info exists ::env(MACRO_PIN_SLACK)]} {
    set hold_target  $::env(HOLD_SLACK_MARGIN)
    set setup_target [expr {$::env(MACRO_PIN_SLACK) + $::env(HOLD_SLACK_MARGIN)}]
    foreach entry $::macro_drivers {
        lassign $entry driver macro
        set inputs  [macro_pins $macro INPUT]
        set outputs [macro_pins $macro OUTPUT]
        set levels 0
        set stop ""
        while {1} {
            set hold [worst_slack min -to $inputs]
            if {$hold >= $hold_target} {
                set stop "hold met"
                break
            }
            set iterm [input_net $driver]
            set net   [$iterm getNet]
            set parent ""
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    set parent [$other getInst]
                }
            }
            if {$parent eq "" || ![lib_fact [[$parent getMaster] getName] "" is_buffer]} {
                set stop "root reached"
                break
            }
            set upper [[input_net $parent] getNet]
            $iterm disconnect
            $iterm connect $upper
            estimate_parasitics -placement
            set setup    [worst_slack max -scenes slow -to $inputs]
            set out_hold [worst_slack min -through $outputs]
            set slew     [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$setup < $setup_target || $out_hold < $hold_target || $slew > $::env(CLOCK_MAX_SLEW)} {
                set stop [format "setup %.1f, read data hold %.1f, slew %.1f one level higher" $setup $out_hold $slew]
                $iterm disconnect
                $iterm connect $net
                estimate_parasitics -placement
                break
            }
            incr levels
        }
        puts [format "cts_finish: %s clock driven %d level(s) up, input hold %.1f ps (%s)" [$macro getName] $levels [worst_slack min -to $inputs] $stop]
    }
}

# Modes timed together
# The SDC holds the registers of MODE_REGISTERS (a mode select) at one value,
# so the paths of the other mode would get no hold repair. Their case analysis
# is lifted for the layout, and the later stages read it so from the SDC that
# this stage writes; both modes' paths are then timed and repaired.
if {[info exists ::env(MODE_REGISTERS)]} {
    foreach pattern $::env(MODE_REGISTERS) {
        foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == output"] {
            unset_case_analysis $pin
        }
    }
}

# Port buffers
# Repair at global route folded port inverters into the gates behind them,
# and sign-off asks for a buffer at every port, so those buffers stay as they
# are from here on. At 1 GHz the repairs before the tree left sample_tready
# at the top driving an OR2 beside its buffer (R021), so an input's loads
# other than buffers and inverters get a buffer of their own here first.
# The test inputs that every mode holds by case analysis are left as they
# are (PORT_BUFFER_EXCEPT): at the top scan_mode reaches the reset
# synchronizers' bypass cells, which are kept as they were drawn.
proc is_port_cell {master} {
    expr {[lib_fact $master "" is_buffer] || [lib_fact $master "" is_inverter]}
}
set restored 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$port getName] in $::env(PORT_BUFFER_EXCEPT)} {
        continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
        if {![is_port_cell [[[$iterm getInst] getMaster] getName]]} {
            lappend bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![llength $bare]} {
        continue
    }
    insert_buffer -load_pins [get_pins $bare] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer
    incr restored
}
if {$restored} {
    detailed_placement
}
puts "cts_finish: $restored port buffers restored"

set kept 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[lib_fact $master "" is_buffer] || [lib_fact $master "" is_inverter]} {
            [$iterm getInst] setDoNotTouch 1
            incr kept
        }
    }
}
puts "cts_finish: $kept port buffers kept"

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------
# Buffer removal in this repair once left a scan_en inverter with 67 loads
# (R012), so the fanout limit is set ahead of it and repaired after it. The
# stage's SDC carries the limit to the later repairs.
if {[info exists ::env(MAX_FANOUT)]} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
}
repair_timing_helper
if {[info exists ::env(MAX_FANOUT)]} {
    repair_design
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
