# ---------------------------------------------------------------------------
# maragheh_ns.toml: sign-off configuration of the top level, 900 MHz grade
# ---------------------------------------------------------------------------
# The top is laid out once, against the 1 GHz grade's constraints, and this
# configuration signs the same layout off at 900 MHz.
include = ["signoff/maragheh_ns.limits.toml", "signoff/maragheh_ns.common.toml"]
design  = "design.json"

# The top with its four merged tiles takes the longest run; every tool gets
# three times its own time-out.
patience = 3

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------
[files]
synth = "build/flow/maragheh_ns/synth/maragheh_ns.v"
def   = "build/flow/maragheh_ns/results/asap7/maragheh_ns/base/6_final.def"
gds   = "build/flow/maragheh_ns/results/asap7/maragheh_ns/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/maragheh_ns_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maragheh_ns_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/maragheh_ns_bist.sdc"]

# ---------------------------------------------------------------------------
# Hardened tile
# ---------------------------------------------------------------------------
# Each view is written in a session that holds its corner alone. The levels
# check reads the tile's 900 MHz run; left to itself it took the newest run of
# the tile under build/signoff, the 1 GHz one (R024).
[[macro]]
name   = "ns_tile"
lef    = "build/flow/ns_tile/results/asap7/ns_tile/base/ns_tile.lef"
gds    = "build/flow/ns_tile/results/asap7/ns_tile/base/6_final.gds"
lib    = { slow = "build/flow/ns_tile/results/asap7/ns_tile/base/ns_tile_WC.lib", typical = "build/flow/ns_tile/results/asap7/ns_tile/base/ns_tile_TC.lib", fast = "build/flow/ns_tile/results/asap7/ns_tile/base/ns_tile_BC.lib" }
report = "build/signoff/ns_tile/report.json"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# Release 1.3's targets stand in the 1 GHz grade's configuration, which reads
# the same layout. Release 1.2's goals stay in that release's record.
