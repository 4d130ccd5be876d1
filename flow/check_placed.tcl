# ---------------------------------------------------------------------------
# check_placed.tcl: legal placement and supply after detailed placement
# ---------------------------------------------------------------------------
# check_placement stops the run itself on an illegal cell or macro.
check_placement -verbose
source [file join [file dirname [info script]] check_supply.tcl]
