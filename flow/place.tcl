# ============================================================================
# place.tcl : legalization and repair at the slow and fast corners
# ============================================================================
# Hold is repaired after the clock tree, so only setup, slew, capacitance and
# fanout are repaired here.

source flow/load.tcl
read_stage gpl
read_constraints $func_sdc
prepare_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en is constant in func, so repair_design would leave its net of about
# 19,000 loads unbuffered. The case analysis is lifted for the electrical
# repair alone, which buffers the net for shift.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
connect_supplies
repair_tie_fanout -separation 0 \
  [get_name [get_property [lindex [get_lib_cells $tie_low_cell] 0] library]]/$tie_low_cell/L
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
connect_supplies
detailed_placement -max_displacement $max_displacement
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_worst_slack -max
report_tns

write_stage place
