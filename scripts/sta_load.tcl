# ---------------------------------------------------------------------------
# sta_load.tcl: final netlists, parasitics and SDC of one run
# ---------------------------------------------------------------------------
# Sourced by the timing reports in this folder. Settings come from the
# environment, so that the same script runs in any OpenSTA-based timer.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc fact {args} {
    puts $::run_facts [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
    flush $::run_facts
}

proc fail {message} {
    puts "Error: $message"
    if {[info exists ::run_facts]} { fact error $message; close $::run_facts }
    exit 1
}

proc finish {} {
    fact end
    close $::run_facts
    exit 0
}

proc require_file {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

proc number {text} {
    set value [lindex $text end]
    if {![string is double -strict $value]} { error "no number in '$text'" }
    return $value
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
set run_out [setting STA_OUT]
file mkdir $run_out
set run_facts [open [file join $run_out facts.tsv] w]

if {[catch {

set run_top      [setting STA_TOP]
set run_mode     [setting STA_MODE]
set run_corner   [setting STA_CORNER]
set run_root     [file normalize [setting STA_ROOT [pwd]]]
set run_top_dir  [file normalize [setting STA_TOP_DIR]]
set run_tile_dir [expr {[info exists ::env(STA_TILE_DIR)] ? $::env(STA_TILE_DIR) : ""}]
set run_module   [setting STA_TILE_MODULE ns_tile]
set run_sdc      [setting STA_SDC [file join $run_root constraints ${run_top}_${run_mode}.sdc]]
set run_helper   [setting STA_SDC_HELPER /opt/signoff/sdc.tcl]
set run_nldm     [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set run_srams    {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64}
set run_role     [dict get {SS slow TT typical FF fast} $run_corner]

fact top $run_top
fact mode $run_mode
fact corner $run_corner
fact form [expr {$run_tile_dir eq "" ? "alone" : "hierarchy"}]
fact sdc $run_sdc

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
# Each clock gate's CLK to GCLK arc carries a when condition on ENA and SE.
# OpenSTA drops that arc once either pin is held at 1 by case analysis, and the
# registers behind the gate go untimed. Run-time copies without the condition
# are read instead, as sign-off does.
proc icg_copy {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set count [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { error "no clock gate arc to free in $path" }
    file mkdir [file join $::run_out lib]
    set copy [file join $::run_out lib [file tail $path]]
    set sink [open $copy w]
    puts -nonewline $sink $text
    close $sink
    return $copy
}

set run_libs {}
foreach vt {RVT LVT SLVT} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain [file join $run_nldm asap7sc7p5t_${family}_${vt}_${run_corner}_nldm_${stamp}.lib*]]
        if {[llength $found] != 1} { error "no single Liberty file for $family $vt $run_corner in $run_nldm" }
        set path [lindex $found 0]
        lappend run_libs [expr {$family eq "SEQ" ? [icg_copy $path] : $path}]
    }
}
# The SRAM views are in ns, so they follow the cells, whose ps set the units.
foreach sram $run_srams { lappend run_libs [require_file [file join $run_nldm $sram.lib]] }

foreach lib $run_libs { read_liberty $lib }
fact libraries [llength $run_libs]

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
read_verilog [require_file [file join $run_top_dir layout final.v]]
if {$run_tile_dir ne ""} {
    set run_tile_dir [file normalize $run_tile_dir]
    read_verilog [require_file [file join $run_tile_dir layout final.v]]
}
link_design $run_top

set run_tiles {}
if {$run_tile_dir ne ""} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $run_module} { lappend run_tiles [get_full_name $cell] }
    }
    if {![llength $run_tiles]} { error "$run_top holds no $run_module" }
}
fact tiles {*}$run_tiles

# A cell that no Liberty describes is linked as an empty box.
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq $run_module} continue
    if {[get_property $cell liberty_cell] in {{} NULL}} { lappend unlinked [get_full_name $cell] } else { incr leaves }
}
fact cells $leaves
fact unlinked [llength $unlinked] {*}[lrange $unlinked 0 9]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
proc read_parasitics {} {
    read_spef [require_file [file join $::run_top_dir parasitics $::run_corner.spef]]
    foreach tile $::run_tiles {
        read_spef -path $tile [require_file [file join $::run_tile_dir parasitics $::run_corner.spef]]
    }
}
read_parasitics

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# As in sign-off: the helper is loaded with the tree marked as built, the SDC is
# read from the project's root with the mode's variables, and every real clock
# is propagated.
set ::clock_tree_built 1
source [require_file $run_helper]
foreach {name value} [list SIGNOFF_MODE $run_mode SIGNOFF_CORNER $run_corner SIGNOFF_ROLE $run_role] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $run_root
uplevel #0 [list source [require_file $run_sdc]]
foreach extra [expr {[info exists ::env(STA_EXTRA_SDC)] ? $::env(STA_EXTRA_SDC) : ""}] {
    fact extra_sdc $extra
    uplevel #0 [list source [require_file $extra]]
}
cd $here

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's SDC sees each tile as one cell. Flat, the tile's own mode settings
# are added: its SRAMs keep the 10% derate of a typical-only view (delays and
# setup and hold checks, as in the tile's SDC), and in
# functional and BIST modes its collar registers are held as the tile's SDC
# holds them. Note that the helper's mean clock arrival now counts the tiles'
# registers too, so the top's port budgets can move by a few ps from sign-off's.
if {[llength $run_tiles]} {
    set sram_cells [get_lib_cells [lmap sram $run_srams { string cat */ $sram }]]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
    set_timing_derate -early 1.10 -cell_check $sram_cells
    set_timing_derate -late  1.10 -cell_check $sram_cells
    foreach tile $run_tiles {
        if {$run_mode ni {func bist}} continue
        set held [get_pins -of_objects [get_cells $tile/u_mbist.active_q*] -filter "direction == output"]
        if {![llength $held]} { error "no collar register in $tile" }
        foreach pin $held {
            set inverted [expr {[get_name $pin] eq "QN"}]
            set_case_analysis [expr {($run_mode eq "bist") != $inverted}] $pin
        }
    }
}

# A load set after the SDC has asked for an arrival is timed from the earlier
# reduced nets, so the parasitics are read again.
read_parasitics
write_sdc [file join $run_out effective.sdc]

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# A driver whose net reaches no load (an unused half-adder output, an unread
# input port) has no wire and is left out of the count. A port's net carries
# the port's name in a written netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} { error "cannot read report_parasitic_annotation" }
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name is neither pin nor port"
    }
    if {$net in {{} NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs]} { lappend bare $name }
}
fact unannotated [llength $bare] {*}[lrange $bare 0 9]

} message]} { fail $message }
