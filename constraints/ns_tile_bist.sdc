# ---------------------------------------------------------------------------
# ns_tile_bist.sdc: sampler tile constraints, memory BIST
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
set period 1111.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan held off: flops load their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Collars in test position: the BIST-active register holds 1 for the whole run,
# so the SRAM pins are timed from the BIST engine alone.
set bist_active [get_pins -of_objects [get_cells u_mbist.active_q*] -filter "direction == output"]
foreach pin $bist_active {
    set inverted [expr {[get_name $pin] eq "QN"}]
    # test position, on Q or QN
    set_case_analysis [expr {$inverted ? 0 : 1}] $pin
}

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they take 10% either way at every corner:
# their delays 10% less or more, and their setup and hold checks 10% more (50 ps
# becomes the specification's 55 ps derated).
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_256x34 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The tile spends at most 30% of the period between a port and its first register.
# The spine's wires and registers own the other 70%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.70 * $period}]

# reset
set_input_delay  {*}$outside -max $budget [get_ports {rst_n}]
set_input_delay  {*}$outside -min 0.0     [get_ports {rst_n}]

# scan chains
set_input_delay  {*}$outside -max $budget [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out*}]

# configuration
set_input_delay  {*}$outside -max $budget [get_ports {cfg_*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {cfg_*}]

# seed interface
set_input_delay  {*}$outside -max $budget [get_ports {seed_valid seed_node* seed_batch* seed_last seed_close}]
set_input_delay  {*}$outside -min 0.0     [get_ports {seed_valid seed_node* seed_batch* seed_last seed_close}]
set_output_delay {*}$outside -max $budget [get_ports {seed_ready batch_ready}]
set_output_delay {*}$outside -min 0.0     [get_ports {seed_ready batch_ready}]

# record interface
set_input_delay  {*}$outside -max $budget [get_ports {rec_ready}]
set_input_delay  {*}$outside -min 0.0     [get_ports {rec_ready}]
set_output_delay {*}$outside -max $budget [get_ports {rec_valid* rec_data*}]
set_output_delay {*}$outside -min 0.0     [get_ports {rec_valid* rec_data*}]

# memory read port
set_input_delay  {*}$outside -max $budget [get_ports {mem_arready mem_rvalid mem_rdata* mem_rresp* mem_rlast}]
set_input_delay  {*}$outside -min 0.0     [get_ports {mem_arready mem_rvalid mem_rdata* mem_rresp* mem_rlast}]
set_output_delay {*}$outside -max $budget [get_ports {mem_arvalid mem_araddr* mem_arlen* mem_rready}]
set_output_delay {*}$outside -min 0.0     [get_ports {mem_arvalid mem_araddr* mem_arlen* mem_rready}]

# status
set_output_delay {*}$outside -max $budget [get_ports {idle resp_error}]
set_output_delay {*}$outside -min 0.0     [get_ports {idle resp_error}]

# BIST control and results
set_input_delay  {*}$outside -max $budget [get_ports {bist_start}]
set_input_delay  {*}$outside -min 0.0     [get_ports {bist_start}]
set_output_delay {*}$outside -max $budget [get_ports {bist_busy bist_done bist_pass*}]
set_output_delay {*}$outside -min 0.0     [get_ports {bist_busy bist_done bist_pass*}]
