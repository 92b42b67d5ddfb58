# ============================================================================
# hold.tcl : hold repair in both corners
# ============================================================================

source flow/load.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Hold zones released
# ----------------------------------------------------------------------------
# The zones beside the macro pin edges were kept empty for these buffers.
# Halos, which hold a macro, stay.
set released 0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set holds_macro 0
  foreach inst [macros] {
    set macro_box [$inst getBBox]
    if {[$macro_box xMin] >= [$box xMin] && [$macro_box xMax] <= [$box xMax] &&
        [$macro_box yMin] >= [$box yMin] && [$macro_box yMax] <= [$box yMax]} {
      set holds_macro 1
    }
  }
  if {!$holds_macro} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "hold: $released hold zones released"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is left free here, so that the shift paths from each flop to the
# next one's SI pin are repaired with the functional ones. In shift the trees
# and chains are the same, and the shift clock is ten times slower.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
set_case_analysis 0 [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage hold
