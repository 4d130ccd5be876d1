# ---------------------------------------------------------------------------
# maragheh_ns.common.toml: top-level settings of every top configuration
# ---------------------------------------------------------------------------
# One layout serves the 900 MHz grade (maragheh_ns.toml) and the 1 GHz grade
# (maragheh_ns_1g.toml); each grade's configuration adds its locked limits,
# its modes' constraints, the tile's run that its levels check reads, and its
# goals.

# ---------------------------------------------------------------------------
# Port budgets outside their locked modes
# ---------------------------------------------------------------------------
# The scan chains' end flops are timed in every mode. Outside shift the scan
# pins carry no function, so both directions get a fifth of the period. The
# data ports keep their functional budgets while shifting.
[[timing.port]]
name       = "scan_in*"
modes      = ["func", "bist"]
input_pct  = [0, 20]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "bist"]
output_pct = [0, 20]

[[timing.port]]
name      = "mem*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "seed_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "sample_*"
modes     = ["shift"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

# ---------------------------------------------------------------------------
# SRAM macros inside the tile
# ---------------------------------------------------------------------------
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
reason = "spine flops become SDFH scan flops after the floorplan and are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously, released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func", "bist"]
reason = "asserted asynchronously, released through the pclk reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the pins drive the reset networks directly while shifting"

# ---------------------------------------------------------------------------
# pclk to clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request_q", "u_read_cdc.request_q"]
reason = "configuration and read requests, four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.stage_enable", "u_apb_regs.stage_apply", "u_apb_regs.stage_bist", "u_apb_regs.stage_f1", "u_apb_regs.stage_f2", "u_apb_regs.stage_seed", "u_apb_regs.stage_rowptr_base", "u_apb_regs.stage_col_base"]
reason = "staging registers, captured by the core only while the synchronized request is high; writes to them are refused while it is pending"

[[crossing]]
scheme = "qualified"
from   = ["u_read_cdc.index_q"]
reason = "register index of an APB read, held from before the request is raised until its acknowledge"

# ---------------------------------------------------------------------------
# clk to pclk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_ctrl.ack_q", "u_read_cdc.ack_q", "u_reset_ctrl.up_q", "u_reset_ctrl.u_clk_reset_sync.sync_q"]
reason = "acknowledges of both handshakes, and the core's reset state for APB status and error responses"

[[crossing]]
scheme = "qualified"
from   = ["u_read_cdc.hold_q"]
reason = "read value, loaded once per request before the acknowledge rises and read by pclk only while the synchronized acknowledge is high"

# ---------------------------------------------------------------------------
# Constant outputs and unread inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["mem0_arlen", "mem1_arlen", "mem2_arlen", "mem3_arlen"]
reason = "every read is one 32-byte beat, so ARLEN is always 0"

[[allow]]
what   = "unread_input"
names  = ["seed_tdata[32]", "seed_tdata[33]", "seed_tdata[34]", "seed_tdata[35]", "seed_tdata[36]", "seed_tdata[37]",
          "seed_tdata[38]", "seed_tdata[39]", "seed_tdata[40]", "seed_tdata[41]", "seed_tdata[42]", "seed_tdata[43]",
          "seed_tdata[44]", "seed_tdata[45]", "seed_tdata[46]", "seed_tdata[47]", "seed_tdata[48]", "seed_tdata[49]",
          "seed_tdata[50]", "seed_tdata[51]", "seed_tdata[52]", "seed_tdata[53]", "seed_tdata[54]", "seed_tdata[55]",
          "seed_tdata[56]", "seed_tdata[57]", "seed_tdata[58]", "seed_tdata[59]", "seed_tdata[60]", "seed_tdata[61]",
          "seed_tdata[62]", "seed_tdata[63]"]
reason = "a seed beat carries its node id in bits 31 to 0; bits 63 to 32 are ignored"
