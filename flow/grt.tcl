# ============================================================================
# grt.tcl : global routing and repair with routed parasitics
# ============================================================================

source flow/load.tcl
read_stage hold_shift
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The stage fails on overflow, because detailed routing starts only from a
# clean global route.
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------------
# scan_en is freed for the electrical repair, so that the test enables of
# the cloned gates, which join their original's scan_en branch, are buffered.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable]
connect_supplies
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin

# Timing repair resizes and moves the loads of nets that the electrical
# repair above had met: on run P13's layout a read-pointer select of 104
# loads read 335 ps of slew here after timing repair and 401 ps once routed.
# A second electrical repair, with the wider margin that covers the routed
# wires, follows the timing repair.
repair_design -slew_margin $final_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable]
connect_supplies
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas
check_antennas -report_file $reports/grt_antennas.rpt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_endpoints
check_supplies
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage grt
