# ---------------------------------------------------------------------------
# maragheh_ns.toml: sign-off configuration of the top level
# ---------------------------------------------------------------------------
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
