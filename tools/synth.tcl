# ---------------------------------------------------------------------------
# synth.tcl: gatesyn script for the tile and the spine
# ---------------------------------------------------------------------------
# Settings come from tools.mk through the environment.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT_DIR)
set lib_dir    $::env(SYNTH_LIB_DIR)
set vt_list    $::env(SYNTH_VT)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first file sets the units (ps, fF); the macros' views, in ns and pF, come last.
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Scan flops are swapped in after the floorplan, so every flop must have an SDFH twin:
# DFFHQx4 and DFFLQx4 have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# Registers keep their names, values and polarity, so sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Enables of registers become clock gates, the same ICG as the wrapper's. Their SE
# pin is tied low here and joined to scan_en with the scan flops after the floorplan.
# One gate takes up to SYNTH_GATE_BITS registers (tools.mk: 32). Left to cost and
# drive, gatesyn gave each ICGx1 at most 6, and the clock network of the tile,
# its 2,257 gates and the tree to them, took 8.1 mW of 19.8 outside the SRAMs (R017);
# the flow's tree builds a subtree behind each larger gate.
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits $::env(SYNTH_GATE_BITS)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival. A zero latency keeps
# gatesyn from charging the depth of its estimated tree to every port as well.
set_clock_latency 0 [all_clocks]

# An always-enabled clock gate would be dropped otherwise.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The reset synchronizers' scan bypass is built from kit cells, which must
# stay as they are.
set bypass_cells [get_cells -hierarchical *u_bypass_*]
if {[llength $bypass_cells]} {
    set_dont_touch $bypass_cells
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
file mkdir $out_dir
write_netlist -flat $out_dir/$top.v
report_results            > $out_dir/results.txt
report_cell_usage -flat   > $out_dir/cells.txt
report_estimate           > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_hints $out_dir/hints
