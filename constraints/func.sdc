# ============================================================================
# func.sdc : tacora_trk functional mode constraints
# ============================================================================
# Times in ps, capacitance in fF (ASAP7 library units).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_cfg is the divide-by-2 of the clk_core PLL and is edge-aligned with it at
# the pins, so it is a clock of its own with an aligned waveform and every
# clk_cfg to clk_core path is timed at the 2:1 ratio.
create_clock -name clk_core -period  888.8 -waveform {0 444.4} [get_ports clk_core]
create_clock -name clk_cfg  -period 1777.6 -waveform {0 888.8} [get_ports clk_cfg]
create_clock -name clk_port -period 1176.4 -waveform {0 588.2} [get_ports clk_port]

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 53.4 [get_clocks clk_cfg]
set_clock_uncertainty -setup 35.3 [get_clocks clk_port]
set_clock_uncertainty -hold   8.0 [get_clocks {clk_core clk_cfg clk_port}]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is held low by the chip test controller whenever the block runs
# functionally. Shift timing, with scan_en high, is in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk_port]
set cfg_clock  [at_mean_arrival clk_cfg]

# Ingress descriptors and credit returns, west edge
set ingress_in  [get_ports {ing0_valid ing0_data[*] ing1_valid ing1_data[*] crd_valid crd_data[*]}]
set ingress_out [get_ports {ing0_ready ing1_ready crd_ready}]
set_input_delay  {*}$port_clock -max 530 $ingress_in
set_input_delay  {*}$port_clock -min   0 $ingress_in
set_output_delay {*}$port_clock -max 530 $ingress_out
set_output_delay {*}$port_clock -min   0 $ingress_out

# Member decisions, east edge
set decision_in  [get_ports {dec0_ready dec1_ready}]
set decision_out [get_ports {dec0_valid dec0_data[*] dec1_valid dec1_data[*]}]
set_input_delay  {*}$port_clock -max 470 $decision_in
set_input_delay  {*}$port_clock -min   0 $decision_in
set_output_delay {*}$port_clock -max 590 $decision_out
set_output_delay {*}$port_clock -min   0 $decision_out

# AXI4-Lite configuration, south edge
set config_in  [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
                           cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set config_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*]
                           cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set_input_delay  {*}$cfg_clock -max 710 $config_in
set_input_delay  {*}$cfg_clock -min   0 $config_in
set_output_delay {*}$cfg_clock -max 710 $config_out
set_output_delay {*}$cfg_clock -min   0 $config_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset inputs are asynchronous to every clock and reach only the
# three-flop reset synchronizers. Each path is bounded to one core period so
# that every synchronizer sees the release within one cycle of the others.
# Hold has no meaning on an asynchronous input.
set reset_in [get_ports {rst_core_n rst_cfg_n rst_port_n}]
set_max_delay 888.8 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no data in func, yet scan_in reaches the first SI pin of
# its chain and scan_out follows the last flop. Both are bounded to one core
# period so that no path is left untimed, and hold has no meaning on them.
set scan_data_in  [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_max_delay 888.8 -ignore_clock_latency -from $scan_data_in
set_max_delay 888.8 -ignore_clock_latency -to   $scan_data_out
set_false_path -hold -from $scan_data_in
set_false_path -hold -to   $scan_data_out

# ----------------------------------------------------------------------------
# clk_port crossings
# ----------------------------------------------------------------------------
# clk_port is asynchronous to clk_core. Every crossing goes through a
# Gray-pointer FIFO or a two-flop synchronizer. Each path is bounded to one
# core period, so that a Gray pointer never shows two counts at once and FIFO
# data settles before its pointer. Hold has no meaning across the crossing.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_port] -to [get_clocks clk_core]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_port]
set_false_path -hold -from [get_clocks clk_port] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_port]
