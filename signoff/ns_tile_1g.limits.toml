# ns_tile_1g: the sampler tile at the 1 GHz speed grade, the same layout as ns_tile
kind = "block"
kit  = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 cells of one tile

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% static drop per rail; the top holds 2%

[routing]
top_layer        = "M6"            # tile signals route M1 to M6
top_supply_layer = "M6"            # M7 is the top's routing layer, M8 and M9 the top's supply

[power]
# SRAM power estimates on abstract models, 3 mW and 1.5 mW at 900 MHz scaled to 1 GHz
macro_mw = { fakeram_256x64 = 3.34, fakeram7_256x32 = 3.34, fakeram7_256x34 = 3.34, fakeregfile_128x64 = 1.67, fakeregfile_64x64 = 1.67 }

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

# outline: the largest tile that fits the fixed die of the grade. Two tiles stand
# under the notch, so the height keeps release 1.2's 119.88 um, and a spine of at
# least 28 um leaves at most 218.16 um of width.
[[goal]]
figure = "die_height_um"
max    = 119.89

[[goal]]
figure = "die_width_um"
max    = 218.17

[[goal]]
figure = "die_area_um2"
max    = 26153.1
