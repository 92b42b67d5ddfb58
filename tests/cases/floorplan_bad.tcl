# ============================================================================
# floorplan_bad.tcl : damaged placement for the floorplan check
# ============================================================================
# Sourced by check_floorplan.tcl through CHECK_CASE. The check must fail on
# each of the faults below.

# Macro turned upside down
set macro [lindex [macros] 0]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

# Ingress pin moved to the north edge
set bterm [[block] findBTerm ing0_valid]
foreach bpin [$bterm getBPins] {
  set box [$bpin getBBox]
  set die [[block] getDieArea]
  set height [$box dy]
  set width [$box dx]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] \
    [$die xCenter] [expr {[$die yMax] - $height}] [expr {[$die xCenter] + $width}] [$die yMax]
  $bpin setPlacementStatus PLACED
}

# A plain flop without a scan twin
odb::dbInst_create [block] [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] plain_flop


# One scan flop taken off its chain
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
