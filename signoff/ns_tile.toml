# ---------------------------------------------------------------------------
# ns_tile.toml: sign-off configuration of the sampler tile, 900 MHz grade
# ---------------------------------------------------------------------------
# The tile is laid out once, against the 1 GHz grade's constraints, and this
# configuration signs the same layout off at 900 MHz.
include = ["signoff/ns_tile.limits.toml", "signoff/ns_tile.common.toml"]
design  = "designs/ns_tile.json"

# A full run of the tile takes close to an hour on 7 cores; every tool gets
# three times its own time-out.
patience = 3

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ns_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ns_tile_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ns_tile_bist.sdc"]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# Release 1.3's targets stand in the 1 GHz grade's configuration, which reads
# the same layout. Release 1.2's goals (52,000 synthesized cells, 10,849 um2
# of placed cells, port skew and outline) stay in that release's record.
