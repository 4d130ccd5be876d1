# ---------------------------------------------------------------------------
# handoff_sdc.tcl: stand-alone SDC of one level and mode
# ---------------------------------------------------------------------------
# The reference registers are those of sign-off's slow corner by default.
if {![info exists ::env(STA_CORNER)] || $::env(STA_CORNER) eq ""} { set ::env(STA_CORNER) SS }

# Tiles as cells
# sta_load.tcl reads the tiles flat or not at all. For the top, the folder in
# HANDOFF_TILE_VIEWS gives the tiles' timing views, which are read just ahead
# of the link, after the kit's cells have set the units.
set tile_views [expr {[info exists ::env(HANDOFF_TILE_VIEWS)] ? $::env(HANDOFF_TILE_VIEWS) : ""}]
if {$tile_views ne ""} {
    set tile_lib [file join [file normalize $tile_views] \
        ns_tile_[dict get {SS WC TT TC FF BC} $::env(STA_CORNER)].lib]
    rename link_design link_design_cells
    proc link_design {args} {
        if {![file readable $::tile_lib]} { error "cannot read $::tile_lib" }
        read_liberty $::tile_lib
        uplevel 1 [list link_design_cells {*}$args]
    }
}

# Reference registers of the sign-off run
# The hand-off names the register that sign-off's own session chose at this
# corner. A session of plain OpenSTA counts the SRAMs' clock pins into the
# mean as well and picked another register, 2.7 ps away on the tile (R013).
# The SDC is read from a copy whose helper returns sign-off's choice.
if {[catch {
    set effective [file join [file normalize $::env(STA_TOP_DIR)] timing $::env(STA_MODE) $::env(STA_CORNER) effective.sdc]
    if {![file readable $effective]} { error "cannot read $effective" }
    set channel [open $effective]
    set chosen {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict lappend chosen $clock $pin
        }
    }
    close $channel
    if {![dict size $chosen]} { error "$effective names no reference register" }
    dict for {clock pins} $chosen {
        if {[llength [lsort -unique $pins]] != 1} { error "$effective names [llength [lsort -unique $pins]] reference registers of $clock" }
        dict set chosen $clock [lindex $pins 0]
    }

    file mkdir $::env(STA_OUT)
    set reference [file join $::env(STA_OUT) reference.tcl]
    set channel [open $reference w]
    puts $channel "# Reference registers of $effective"
    puts $channel [list set ::handoff_chosen $chosen]
    puts $channel {proc at_mean_arrival {clock} {
        if {![dict exists $::handoff_chosen $clock]} { error "sign-off named no reference register of $clock" }
        set pin [get_pins [dict get $::handoff_chosen $clock]]
        if {[llength $pin] != 1} { error "no single pin [dict get $::handoff_chosen $clock]" }
        set ::clock_arrival::chosen($clock,[get_full_name $pin]) $pin
        return [list -clock $clock -reference_pin $pin]
    }}
    close $channel

    # The grade's constraints of the mode: STA_SDC where the caller names them
    # (the 1 GHz files), else the level's own. The release run R028 found the
    # 1 GHz hand-off written from the 900 MHz files, with a 1,111 ps clock.
    if {[info exists ::env(STA_SDC)] && $::env(STA_SDC) ne ""} {
        set project_sdc [file normalize $::env(STA_SDC)]
    } else {
        set project_sdc [file normalize [file join $::env(STA_ROOT) constraints $::env(STA_TOP)_$::env(STA_MODE).sdc]]
    }
    set channel [open $project_sdc]
    set text [read $channel]
    close $channel
    set count [regsub -all -line {^\s*source\s+\S*sdc\.tcl\s*$} $text [list source $reference] text]
    if {$count != 1} { error "$project_sdc sources the helper $count times, once expected" }
    set copy [file join $::env(STA_OUT) [file tail $project_sdc]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    set ::env(STA_SDC) $copy
} message]} {
    puts "Error: $message"
    exit 1
}

source [file join [file dirname [info script]] sta_load.tcl]

if {[catch {

if {$tile_views ne ""} {
    fact tile_view $tile_lib
    set tiles [get_cells -quiet -filter "ref_name == $run_module" *]
    if {![llength $tiles]} { error "$run_top holds no $run_module cell" }
    fact tile_cells [llength $tiles]
}

# ---------------------------------------------------------------------------
# Reference registers
# ---------------------------------------------------------------------------
# The helper keeps the register it picked for each clock. Its latency at this
# corner and the registers' mean go to the facts, for the record of which
# register the hand-off names.
if {![array exists ::clock_arrival::chosen]} { error "the SDC asked for no mean clock arrival" }
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    set mean [mean_clock_arrival $clock]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set period [get_property [get_clocks $clock] period]
    fact reference $clock [get_full_name $pin] [format %.3f $mean] [format %.3f [expr {($early + $late) / 2}]] $period
}

# ---------------------------------------------------------------------------
# Hand-off SDC
# ---------------------------------------------------------------------------
# write_sdc names each port delay's reference pin as the session holds it.
# Its own header is replaced by the team's banner and a note of the sources.
set handoff [file normalize [setting HANDOFF_SDC]]
set written [file join $run_out written.sdc]
write_sdc -no_timestamp -digits 4 $written

set source [open $written]
set body [read $source]
close $source
if {![regexp {^#+\n# Created by write_sdc\n#+\n} $body header]} { error "unexpected header in $written" }
set body [string range $body [string length $header] end]
if {[regexp -lineanchor {^\s*(source|proc)\s} $body line]} { error "written SDC holds '$line'" }
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $body word]} { error "written SDC holds '$word'" }
set delays [regexp -all -line {^set_(input|output)_delay } $body]
set references [regexp -all -line {^set_(input|output)_delay .* -reference_pin } $body]
if {$references != $delays} { error "[expr {$delays - $references}] of $delays port delays have no reference register" }

set rule "# [string repeat - 75]"
set name [file tail $handoff]
set session "the final netlist and [file tail $run_top_dir]/parasitics/$run_corner.spef"
if {$tile_views ne ""} { append session ", with the tiles as [file tail $tile_lib] cells" }
set note "Written by write_sdc from [file tail $project_sdc] in a timing session of $session,\
    clocks propagated as in sign-off. Each port delay counts from the clock's arrival at\
    its -reference_pin register, the one that sign-off's session at $run_corner chose as\
    nearest the registers' mean arrival. Times in ps, capacitances in fF."
set lines {}
set line ""
foreach word [regexp -all -inline {\S+} $note] {
    if {$line ne "" && [string length "$line $word"] > 75} { lappend lines $line; set line $word } else { set line [string trim "$line $word"] }
}
lappend lines $line

set sink [open $handoff w]
puts $sink $rule
puts $sink "# $name: $run_top $run_mode-mode constraints, stand-alone"
puts $sink $rule
foreach line $lines { puts $sink "# $line" }
puts $sink ""
puts -nonewline $sink $body
close $sink

fact handoff $handoff
fact port_delays $delays

} message]} { fail $message }
finish
