# ============================================================================
# shift.sdc : tacora_trk scan shift mode constraints
# ============================================================================
# Times in ps, capacitance in fF (ASAP7 library units).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The chip test controller drives one shift clock on all three clock pins.
create_clock -name clk_scan -period 10000 -waveform {0 5000} [get_ports {clk_core clk_cfg clk_port}]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold    8 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is high for the whole of shift. Every flop then takes SI and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_inputs]
set_load 8 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has only a typical view, so its delays get 10 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Tester budgets, a third of the shift period on each side.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

set scan_data_in  [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_clock -max 3300 $scan_data_in
set_input_delay  {*}$scan_clock -min    0 $scan_data_in
set_output_delay {*}$scan_clock -max 3300 $scan_data_out
set_output_delay {*}$scan_clock -min    0 $scan_data_out

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# In shift every flop takes SI, so the functional ports carry no data and have
# no budget. Each is bounded to one core period, as in func, so that no path
# is left untimed, and hold has no meaning on them.
set functional_in  [get_ports -filter "direction == input"  {ing* crd* dec* cfg_*}]
set functional_out [get_ports -filter "direction == output" {ing* crd* dec* cfg_*}]
set_max_delay 888.8 -ignore_clock_latency -from $functional_in
set_max_delay 888.8 -ignore_clock_latency -to   $functional_out
set_false_path -hold -from $functional_in
set_false_path -hold -to   $functional_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset inputs stay asynchronous in shift and reach only the reset
# synchronizers, which shift like every other flop. The functional bound of
# one core period is kept, and hold has no meaning on them.
set reset_in [get_ports {rst_core_n rst_cfg_n rst_port_n}]
set_max_delay 888.8 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
