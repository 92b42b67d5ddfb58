# ============================================================================
# hold_shift.tcl : hold repair in scan shift
# ============================================================================

source flow/load.tcl
read_stage hold
set ::clock_tree_built 1
read_constraints $shift_sdc
prepare_placement
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# In shift one clock drives all three trees, so a domain crossing of func,
# which has no hold check there, is a hold path between two trees. The Gray
# pointers into their synchronizers missed by up to 30 ps after a repair in
# func alone. scan_en is left free, since the timer passes no clock edge
# through a gate whose test enable is held at 1.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
# scan_en stays free for the checks, for the reason above. The shift SDC then
# leaves every SE pin without a budget, so the endpoint check is left to the
# func stages before and after this one.
check_macros
check_supplies
report_worst_slack -max
report_tns

write_stage hold_shift
