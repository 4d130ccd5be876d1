# ---------------------------------------------------------------------------
# maragheh_ns_eco.toml: sign-off of the top's release 1.1 ECO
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
def   = "build/flow/maragheh_ns/results/asap7/maragheh_ns/eco/6_final.def"
gds   = "build/flow/maragheh_ns/results/asap7/maragheh_ns/eco/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
# The ECO moves the sample stream's pins onto the notch wall and extends
# their nets' wires to them. The sample nets run on M1 to M7, so only the
# supply layers above them stay frozen as metal.
[frozen]
start  = "build/flow/maragheh_ns/results/asap7/maragheh_ns/base/6_final.def"
keep   = ["ports", "logic", "netlist", "placement", "base_layers", "clock_tree", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only ECO of release 1.0's routed top; pins is left out because the 515 sample stream pin shapes move 72 nm east onto the notch wall, and layers M1 to M7 with their vias are left out because the sample nets' wires on them are extended to the moved pins"

# ---------------------------------------------------------------------------
# ECO goals
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The sample stream has 515 nets: sample_tvalid, sample_tready, sample_tlast
# and 512 bits of sample_tdata.
[[goal]]
figure = "nets_rerouted"
max    = 515
