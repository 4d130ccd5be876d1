# ---------------------------------------------------------------------------
# ns_tile.common.toml: tile settings of both speed grades
# ---------------------------------------------------------------------------
# One layout serves the 900 MHz grade (ns_tile.toml) and the 1 GHz grade
# (ns_tile_1g.toml); each grade's configuration adds its locked limits, its
# modes' constraints and its goals.

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------
[files]
synth = "build/flow/ns_tile/synth/ns_tile.v"
def   = "build/flow/ns_tile/results/asap7/ns_tile/base/6_final.def"
gds   = "build/flow/ns_tile/results/asap7/ns_tile/base/6_final.gds"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The tile spends at most 30% of the period between a port and its first
# register, and the spine's wires take the other 70%. Outputs leave registers
# and most inputs meet one at the port, but seed_valid, rec_ready and
# mem_arready drive their skid buffers' occupancy logic first, and scan_en
# is held constant in every mode.
[[timing.port]]
name       = "*"
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------
# The platform ships typical views only, so each is derated by 10% in the SDC.
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_256x34"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops become SDFH scan flops after the floorplan and are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_rowptr_base[0]", "cfg_rowptr_base[1]", "cfg_rowptr_base[2]", "cfg_rowptr_base[3]", "cfg_rowptr_base[4]",
          "cfg_col_base[0]", "cfg_col_base[1]", "cfg_col_base[2]", "cfg_col_base[3]", "cfg_col_base[4]"]
reason = "both bases are 32-byte aligned, so the tile reads only bits 39 to 5; the top drives the low bits with zeros"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the tile has no reset synchronizer or other test bypass, so scan_mode has no load; the port keeps the tile's test interface equal to the top's"

