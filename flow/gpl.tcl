# ============================================================================
# gpl.tcl : global placement and the placement gate checks
# ============================================================================

source flow/load.tcl
read_stage scan
read_constraints $func_sdc
prepare_placement

# The target density follows the cells' share of the free core, which scan and
# the keep-outs raise above the starting utilization.
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [[block] getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
}
set density [expr {max($place_density, min(0.95, $cell_area / $free_area + $place_density_margin))}]
puts [format "gpl: cells %.1f um2, free core %.1f um2, target density %.3f" $cell_area $free_area $density]

global_placement -timing_driven -routability_driven -density $density \
  -pad_left 1 -pad_right 1
connect_supplies

# Global placement leaves some cells over the macro halos, so the cells are
# legalized here and the keep-out checks read a legal placement.
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Gate checks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies 0
report_worst_slack -max

write_stage gpl
