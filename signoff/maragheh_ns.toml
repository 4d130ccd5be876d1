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

# ---------------------------------------------------------------------------
# Release 1.2 targets
# ---------------------------------------------------------------------------
# Against release 1.1 (run R016): the mean register arrival at SS 25% below
# 622.2 ps, port registers no further from the mean, and a smaller die.
[[goal]]
figure = "clock_latency_ns"
max    = 0.4666

[[goal]]
figure = "port_skew_ns"
max    = 0.0184

[[goal]]
figure = "die_area_um2"
max    = 167215.0
