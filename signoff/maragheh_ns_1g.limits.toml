# maragheh_ns_1g: the top level at the 1 GHz speed grade, the same layout as maragheh_ns
kind = "block"
kit  = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the spine

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail; each tile holds 1%

[routing]
top_layer        = "M7"            # top signals route to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# core clock: 1 GHz in functional and memory BIST modes, 100 MHz in scan shift
[[timing.clock]]
name  = "clk"
modes = ["func", "bist"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name  = "clk"
modes = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# APB clock: 100 MHz in every mode, asynchronous to clk
[[timing.clock]]
name  = "pclk"
modes = ["func", "bist", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port delays are the neighbours' own, so they keep the 900 MHz grade's values.

# memory read ports, south edge
[[timing.port]]
name  = "mem*"
modes = ["func", "bist"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

# seed stream, west edge
[[timing.port]]
name  = "seed_*"
modes = ["func", "bist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# sample stream, notch edge
[[timing.port]]
name  = "sample_*"
modes = ["func", "bist"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

# APB, west edge
[[timing.port]]
name  = "apb_*"
modes = ["func", "bist", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# test pins, west edge
[[timing.port]]
name  = "scan_*"
modes = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port in every mode: the neighbor blocks' driver and load
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained sampling rate on the bench's power-law graph: 5 sampled neighbors per cycle
[[goal]]
figure = "bench_samples_per_kcycle"
min    = 5000

# memory BIST of all 40 SRAMs at 1 GHz, tiles in parallel
[[goal]]
figure = "bench_bist_cycles"
max    = 50000

# die outline: the 900 MHz grade's release 1.2 die of 468.72 x 334.8 um, so the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max    = 156927.5
