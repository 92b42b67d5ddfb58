# ============================================================================
# power.tcl : power of one activity window in OpenSTA
# ============================================================================

set netlist  $::env(POWER_NETLIST)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set scope    $::env(POWER_SCOPE)
set result   $::env(POWER_RESULT)

# Libraries of the corner
foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}

read_verilog $netlist
link_design tacora_trk
read_sdc $::env(POWER_SDC)

# Parasitics, and propagated clocks with them
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
  set_propagated_clock [all_clocks]
}

read_vcd -scope $scope $activity

# Annotation, then power by group
report_activity_annotation > $result.annotation
report_power -format json -digits 6 > $result.json
report_power -digits 4
