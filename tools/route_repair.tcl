# ---------------------------------------------------------------------------
# route_repair.tcl: repair on the extracted routed wires
# ---------------------------------------------------------------------------
# Sourced after detailed routing. Repairs before routing see estimated wires
# only, and at the top a scan_en branch of 25 loads behind a BUFx2 came out at
# 342 ps of slew against the SDC's 320 ps once the wires were extracted
# (R011). laypnr's routed repair extracts, repairs slew, load and setup, and
# routes the changed nets again, undoing a round that makes things worse.
# Hold is left as the earlier stages repaired it: with hold repair on, the
# repair made a hold delay cell drive an 89 um net into a tile at 465 ps.
# Slew and load are repaired with the flow's margins, as in the earlier
# stages: at the limit itself, a buffer driving 89 um into a tile stayed at
# 465 ps by sign-off's extraction.

# A level's settings may name a script that sizes leaf clock drivers on the
# routed wires first (ROUTED_CLOCK_TRIM_TCL); this repair then extracts anew.
if {[info exists ::env(ROUTED_CLOCK_TRIM_TCL)] && $::env(ROUTED_CLOCK_TRIM_TCL) ne ""} {
    source $::env(ROUTED_CLOCK_TRIM_TCL)
}

# The flow's constraints hold scan_en and scan_mode at 0 by case analysis, so
# no repair saw the slew on their nets, which sign-off checks in every mode: in
# the tile an INVx2 drove 208 um to 16 SE pins at 426 ps at SS against 320 ps.
# They are freed for this repair and held again after it.
set held_ports [get_ports -quiet {scan_en scan_mode}]
if {[llength $held_ports]} {
    unset_case_analysis $held_ports
}
# ROUTED_SETUP_MARGIN (ps) is the setup slack that the repair aims for, where
# the level's settings give one (see its config.mk for the reason).
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
repair_routed_timing -rounds 3 -more_rounds -skip_hold -setup_margin $setup_margin \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
if {[llength $held_ports]} {
    set_case_analysis 0 $held_ports
}
