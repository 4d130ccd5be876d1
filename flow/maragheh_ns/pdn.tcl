# ---------------------------------------------------------------------------
# pdn.tcl: top supply grid, M8 and M9 mesh over rails and tiles
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Spine and strip cells
# ---------------------------------------------------------------------------
# M8 and M9 carry the supply; M5 straps take it down to the rails. M6 stays
# free for the tiles' own straps and for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break V6 and V7 spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# Each tile brings its supply up to M6 straps; M7 straps across them meet the
# M8 mesh.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ns_tile -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}
